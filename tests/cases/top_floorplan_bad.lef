VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sru_module
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 57.240 BY 114.480 ;
  PIN phy_tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.004 0.000 20.028 0.100 ;
    END
  END phy_tx_data[0]
  PIN phy_tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.100 0.000 20.124 0.100 ;
    END
  END phy_tx_data[1]
END sru_module

END LIBRARY
