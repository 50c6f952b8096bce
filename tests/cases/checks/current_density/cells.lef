VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# A hand-made block for the current-density cases: one supply pin, a strip
# 4 um wide on Metal3 along its west edge
MACRO supply_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal3 ;
        RECT 0 0 4 20 ;
    END
  END VDD
END supply_block

END LIBRARY
