# Thermal sensor abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  FOREIGN thermal_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 39.960 BY 39.960 ;
  SYMMETRY X Y ;
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.672 0.240 12.696 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.824 0.240 13.848 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.976 0.240 15.000 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.128 0.240 16.152 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.280 0.240 17.304 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.432 0.240 18.456 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.584 0.240 19.608 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.736 0.240 20.760 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.888 0.240 21.912 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 23.040 0.240 23.064 ;
    END
  END code[9]
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.192 0.240 24.216 ;
    END
  END valid
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 25.344 0.240 25.368 ;
    END
  END start
  PIN select
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.496 0.240 26.520 ;
    END
  END select
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 27.648 0.240 27.672 ;
    END
  END ref_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.632 39.960 1.848 ;
        RECT 0.000 3.936 39.960 4.152 ;
        RECT 0.000 6.240 39.960 6.456 ;
        RECT 0.000 8.544 39.960 8.760 ;
        RECT 0.000 10.848 39.960 11.064 ;
        RECT 0.000 13.152 39.960 13.368 ;
        RECT 0.000 15.456 39.960 15.672 ;
        RECT 0.000 17.760 39.960 17.976 ;
        RECT 0.000 20.064 39.960 20.280 ;
        RECT 0.000 22.368 39.960 22.584 ;
        RECT 0.000 24.672 39.960 24.888 ;
        RECT 0.000 26.976 39.960 27.192 ;
        RECT 0.000 29.280 39.960 29.496 ;
        RECT 0.000 31.584 39.960 31.800 ;
        RECT 0.000 33.888 39.960 34.104 ;
        RECT 0.000 36.192 39.960 36.408 ;
        RECT 0.000 38.496 39.960 38.712 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.480 39.960 0.696 ;
        RECT 0.000 2.784 39.960 3.000 ;
        RECT 0.000 5.088 39.960 5.304 ;
        RECT 0.000 7.392 39.960 7.608 ;
        RECT 0.000 9.696 39.960 9.912 ;
        RECT 0.000 12.000 39.960 12.216 ;
        RECT 0.000 14.304 39.960 14.520 ;
        RECT 0.000 16.608 39.960 16.824 ;
        RECT 0.000 18.912 39.960 19.128 ;
        RECT 0.000 21.216 39.960 21.432 ;
        RECT 0.000 23.520 39.960 23.736 ;
        RECT 0.000 25.824 39.960 26.040 ;
        RECT 0.000 28.128 39.960 28.344 ;
        RECT 0.000 30.432 39.960 30.648 ;
        RECT 0.000 32.736 39.960 32.952 ;
        RECT 0.000 35.040 39.960 35.256 ;
        RECT 0.000 37.344 39.960 37.560 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 39.960 39.960 ;
    LAYER M2 ;
      RECT 0.000 0.000 39.960 39.960 ;
    LAYER M3 ;
      RECT 0.000 0.000 39.960 39.960 ;
    LAYER M4 ;
      RECT 0.000 0.000 39.960 39.960 ;
  END
END thermal_sensor

END LIBRARY
