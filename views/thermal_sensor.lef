VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN thermal_sensor 0 0 ;
  SIZE 20.000 BY 16.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.960 0.240 0.984 ;
    END
  END clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.112 0.240 2.136 ;
    END
  END enable
  PIN reading[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.264 0.240 3.288 ;
    END
  END reading[0]
  PIN reading[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.416 0.240 4.440 ;
    END
  END reading[1]
  PIN reading[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.568 0.240 5.592 ;
    END
  END reading[2]
  PIN reading[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.720 0.240 6.744 ;
    END
  END reading[3]
  PIN reading[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.872 0.240 7.896 ;
    END
  END reading[4]
  PIN reading[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.024 0.240 9.048 ;
    END
  END reading[5]
  PIN reading[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.176 0.240 10.200 ;
    END
  END reading[6]
  PIN reading[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.328 0.240 11.352 ;
    END
  END reading[7]
  PIN reading[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.480 0.240 12.504 ;
    END
  END reading[8]
  PIN reading[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.632 0.240 13.656 ;
    END
  END reading[9]
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.784 0.240 14.808 ;
    END
  END alarm
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 5.760 20.000 6.304 ;
        RECT 0.000 13.760 20.000 14.304 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.728 20.000 2.272 ;
        RECT 0.000 9.728 20.000 10.272 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 20.000 16.000 ;
    # M4 leaves 0.096 um above and below each pin: a wide obstruction needs 0.072 um to a wire, and
    # with 0.048 um the router found no access point on the pins.
    LAYER M4 ;
      RECT 0.336 0.000 20.000 16.000 ;
      RECT 0.000 0.000 0.336 0.864 ;
      RECT 0.000 1.080 0.336 2.016 ;
      RECT 0.000 2.232 0.336 3.168 ;
      RECT 0.000 3.384 0.336 4.320 ;
      RECT 0.000 4.536 0.336 5.472 ;
      RECT 0.000 5.688 0.336 6.624 ;
      RECT 0.000 6.840 0.336 7.776 ;
      RECT 0.000 7.992 0.336 8.928 ;
      RECT 0.000 9.144 0.336 10.080 ;
      RECT 0.000 10.296 0.336 11.232 ;
      RECT 0.000 11.448 0.336 12.384 ;
      RECT 0.000 12.600 0.336 13.536 ;
      RECT 0.000 13.752 0.336 14.688 ;
      RECT 0.000 14.904 0.336 16.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 20.000 1.664 ;
      RECT 0.000 2.336 20.000 5.696 ;
      RECT 0.000 6.368 20.000 9.664 ;
      RECT 0.000 10.336 20.000 13.696 ;
      RECT 0.000 14.368 20.000 16.000 ;
  END
END thermal_sensor

END LIBRARY
