=========================
Top hold margin at FF
=========================

Release 1.2's top read +1.0 ps of hold at FF in sign-off (run ``clean-8``),
on the enqueue ports into tile 0, against the 5 ps over the uncertainty of
the specification (Nuptse-SCH specification, Timing margins). Sign-off
passed; the margin was short.

Two causes add up. The top's routed stages read their constraints before
the wires were extracted, so the port budgets counted from a reference
register about 5 ps off sign-off's, and the flow read +6.1 ps where sign-off
read +1.0 ps. The second cause is the clock: the top's balance cells track
the partitions' trees at SS, where the balance is made, but not at FF, where
the partitions see the clock about 37 ps after the top's registers, which
leaves the enqueue paths some 20 ps short of hold before repair.

Attempts
========

==========  ===============================================  ===========  =========  ===========
Run         Top's routed stages                              Hold at FF   Top hold   Design hold
                                                             (ps)         buffers    buffers
==========  ===============================================  ===========  =========  ===========
clean-8     constraints read before extraction, margin 6     +1.0         1,039      5,501
skew-13     read again on extracted wires, margin 5          +10.0 flow   2,112      6,574
skew-14     and hold cells for the repair                    +10.0 flow   1,465      5,927
clean-9     sign-off of ``skew-14``: slew at SS failed       +9.5         1,465      5,927
skew-15     and a buffer on a net over 12 fF keeps its cell  +9.5 timing  1,466      5,928
meco-1      ``skew-15``'s stages on release 1.3's            +5.7 timing  989        5,382
            partitions
meco-2      the same, with the arbiter's BUFx4 clock leaves  +9.3         1,247      5,343
clean-10    release run of ``meco-2``'s flow                 +9.3         1,247      5,343
==========  ===============================================  ===========  =========  ===========

Rows marked flow are the flow's figure, timing rows the sign-off command's
timing checks alone (``--only timing``), and the others whole sign-off runs
of the top.

In ``meco-1`` the enqueue ports read +8.1 ps at FF, and the worst hold of the
top was +5.7 ps, on the bus slave's write data (``ahb_hwdata`` into
``u_slave.xfer_wdata``, clock ``hclk``). ``meco-2``, after the arbiter's
tree changed, is a whole sign-off run of the top: every timing check
passed, with hold at +9.3 ps at FF, +13.2 ps at SS and +15.6 ps at TT in
both modes and setup at +101.8 ps at SS (+110.6 in ``clean-8``). It failed
only the record of its figures and the partitions' own verdicts, which the
release run ``clean-10`` records; ``clean-10`` reads the same figures and
passes both tops.

The balance cells were not made to track the partitions' trees across the
corners. The top's routed balance reaches its 2 ps tolerance only with its
menu of BUFx2 and HB1xp67 and HB2xp67 at both Vts, and a change of those
cells moves the skew across the partitions, which has about 3 ps in hand
(Nuptse-SCH design review, row E1). The hold at FF is met instead by the
routed repair on the right reference register, with the hold cells and the
slew guard.
