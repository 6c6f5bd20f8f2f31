VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bpd_part
  FOREIGN bpd_part 0 0 ;
  CLASS BLOCK ;
  SIZE 1688.64 BY 601.02 ;
  PIN ghost_port
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0.0 298.94 0.72 299.14 ;
    END
  END ghost_port
END bpd_part

END LIBRARY
