# ----------------------------------------------------------------------------
# notch_neighbour.lef : test abstract of the block in smr's notch
# ----------------------------------------------------------------------------
# A block of 87.75 by 87.75 um that fills the notch of smr. Metal M1 to M7
# is closed over its whole area; its pins lie on its free north (M5) and
# east (M4) edges, since its west and south edges abut smr.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO notch_neighbour
  CLASS BLOCK ;
  FOREIGN notch_neighbour 0 0 ;
  ORIGIN 0 0 ;
  SIZE 87.75 BY 87.75 ;
  PIN req_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.004 87.666 20.028 87.75 ;
    END
  END req_in
  PIN ack_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.02 87.666 40.044 87.75 ;
    END
  END ack_out
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 87.666 20.004 87.75 20.028 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 87.666 40.02 87.75 40.044 ;
    END
  END data_out
  OBS
    LAYER M1 ;
      RECT 0 0 87.75 87.75 ;
    LAYER M2 ;
      RECT 0 0 87.75 87.75 ;
    LAYER M3 ;
      RECT 0 0 87.75 87.75 ;
    LAYER M4 ;
      RECT 0 0 87.75 87.75 ;
    LAYER M5 ;
      RECT 0 0 87.75 87.75 ;
    LAYER M6 ;
      RECT 0 0 87.75 87.75 ;
    LAYER M7 ;
      RECT 0 0 87.75 87.75 ;
  END
END notch_neighbour

END LIBRARY
