# Partition abstract for the top IR case: two M6 straps a net across 20 um.
VERSION 5.8 ;
MACRO lane_group
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.5 4.856 19.5 5.144 ;
        RECT  0.5 14.856 19.5 15.144 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.5 7.356 19.5 7.644 ;
        RECT  0.5 17.356 19.5 17.644 ;
    END
  END VSS
END lane_group
END LIBRARY
