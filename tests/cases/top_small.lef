VERSION 5.8 ;
MACRO part_w
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
END part_w
MACRO part_s
  CLASS BLOCK ;
  SIZE 20 BY 40 ;
END part_s
MACRO part_c
  CLASS BLOCK ;
  SIZE 30 BY 30 ;
END part_c
MACRO small_ram
  CLASS BLOCK ;
  SIZE 5 BY 10 ;
END small_ram
END LIBRARY
