======================================
Mutants of the first passing testbench
======================================

The first run of the sign-off command's mutant check on the top
(``signoff run signoff/sch_top.toml --only mutants,coverage -j 4``, 16.6
minutes) came after every testbench run had passed on the RTL at TS_W = 8.
Coverage passed (lines and branches at least 90%). The mutant check failed on
the draw over all modules: 23 of 30 caught (76.7%, bar 85%, one more proved
equivalent). The draw in control logic passed.

==========  ==========================================  ==========================================
Mutant      Change                                      Reading
==========  ==========================================  ==========================================
13          clock gate test enable stuck at 0           shows only in scan shift; the top's
                                                        configuration now holds scan_en at 0 as
                                                        inserted, which sets such mutants aside
22          reset term of a dequeue clock gate's        gate opens in more cycles; no output
            enable inverted                             changes in the runs
23          bit 3 of the successor flow's read address  refresh case a or c with a successor whose
            stuck at 0                                  number has bit 3 set, then its key seen
24          list-state term of a staged activation      activation into a list that is not empty
            stuck at 1                                  while a lower-priority nominee stands
26          bit 0 of a list stamp register stuck at 1   the list's cached timestamp reaches a key
                                                        only in refresh case d
27          flow RAM chip enable forced by one term     extra reads that no output uses
30          successor field of a tail update inverted   a list of three or more flows re-linked
91          arbiter configuration read data loaded      a CREDIT read while its count moves
            outside an access
94, 96,     RAM enables stuck at 1 in control logic     extra reads that no output uses
104, 108
==========  ==========================================  ==========================================

The survivors that change a value (23, 24, 26, 30, 91) need directed cases:
lists of three or more flows with successors over the whole flow range, an
activation behind a lower-priority nominee, a list emptied with a lower list
waiting, and a CREDIT read while pulses arrive. Those that only add idle RAM
reads stay survivors unless the check's analysis sets them aside.
