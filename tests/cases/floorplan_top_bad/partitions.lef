VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ocu_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 71.604 BY 142 ;
  PIN chk_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.000 0.000 20.024 0.192 ;
    END
  END chk_valid
  PIN miss_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 64.000 141.808 64.024 142.000 ;
    END
  END miss_valid
  PIN fill_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 66.000 141.808 66.024 142.000 ;
    END
  END fill_valid
END ocu_bank

MACRO ocu_fetch
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 51.57 BY 136.33 ;
  PIN axi_arvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.000 136.138 25.024 136.330 ;
    END
  END axi_arvalid
END ocu_fetch

END LIBRARY
