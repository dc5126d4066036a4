# ----------------------------------------------------------------------------
# l1_west_neighbour.lef : test abstract of the block west of smr_l1
# ----------------------------------------------------------------------------
# A block of 40 by 97.2 um whose east edge abuts the whole west edge of
# smr_l1. M1 is closed over the whole block, M2 to M7 over all but a band of
# 2.16 um along that edge, which is left for the wires to smr_l1. The six
# pins (M4) stand on the band's west side and face smr_l1 across it, so that
# they touch no pin of smr_l1 on the common edge.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO l1_west_neighbour
  CLASS BLOCK ;
  FOREIGN l1_west_neighbour 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40 BY 97.2 ;
  PIN link[0]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 37.756 13.872 37.84 13.896 ;
    END
  END link[0]
  PIN link[1]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 37.756 27.744 37.84 27.768 ;
    END
  END link[1]
  PIN link[2]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 37.756 41.664 37.84 41.688 ;
    END
  END link[2]
  PIN link[3]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 37.756 55.536 37.84 55.56 ;
    END
  END link[3]
  PIN link[4]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 37.756 69.408 37.84 69.432 ;
    END
  END link[4]
  PIN link[5]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 37.756 83.28 37.84 83.304 ;
    END
  END link[5]
  OBS
    LAYER M1 ;
      RECT 0 0 40 97.2 ;
    LAYER M2 ;
      RECT 0 0 37.84 97.2 ;
    LAYER M3 ;
      RECT 0 0 37.84 97.2 ;
    LAYER M4 ;
      RECT 0 0 37.84 97.2 ;
    LAYER M5 ;
      RECT 0 0 37.84 97.2 ;
    LAYER M6 ;
      RECT 0 0 37.84 97.2 ;
    LAYER M7 ;
      RECT 0 0 37.84 97.2 ;
  END
END l1_west_neighbour

END LIBRARY
