# ----------------------------------------------------------------------------
# l1_south_neighbour.lef : test abstract of the block south of smr_l1
# ----------------------------------------------------------------------------
# A block of 120.744 by 30 um whose north edge abuts the whole south edge of
# smr_l1. M1 is closed over the whole block, M2 to M7 over all but a band of
# 2.16 um along that edge, which is left for the wires to smr_l1. The six
# pins (M5) stand on the band's south side and face smr_l1 across it, so
# that they touch no pin of smr_l1 on the common edge.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO l1_south_neighbour
  CLASS BLOCK ;
  FOREIGN l1_south_neighbour 0 0 ;
  ORIGIN 0 0 ;
  SIZE 120.744 BY 30 ;
  PIN link[0]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.232 27.756 17.256 27.84 ;
    END
  END link[0]
  PIN link[1]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.464 27.756 34.488 27.84 ;
    END
  END link[1]
  PIN link[2]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 51.744 27.756 51.768 27.84 ;
    END
  END link[2]
  PIN link[3]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 68.976 27.756 69 27.84 ;
    END
  END link[3]
  PIN link[4]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 86.256 27.756 86.28 27.84 ;
    END
  END link[4]
  PIN link[5]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 103.488 27.756 103.512 27.84 ;
    END
  END link[5]
  OBS
    LAYER M1 ;
      RECT 0 0 120.744 30 ;
    LAYER M2 ;
      RECT 0 0 120.744 27.84 ;
    LAYER M3 ;
      RECT 0 0 120.744 27.84 ;
    LAYER M4 ;
      RECT 0 0 120.744 27.84 ;
    LAYER M5 ;
      RECT 0 0 120.744 27.84 ;
    LAYER M6 ;
      RECT 0 0 120.744 27.84 ;
    LAYER M7 ;
      RECT 0 0 120.744 27.84 ;
  END
END l1_south_neighbour

END LIBRARY
