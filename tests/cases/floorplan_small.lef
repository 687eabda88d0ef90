VERSION 5.8 ;
MACRO small_ram
  CLASS BLOCK ;
  SIZE 4.000 BY 4.000 ;
END small_ram
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
END SDFHx1_ASAP7_75t_L
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
END BUFx2_ASAP7_75t_L
END LIBRARY
