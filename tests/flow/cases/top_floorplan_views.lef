# Outlines for the top floorplan check's cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO resolver_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 40.000 ;
END resolver_lane

MACRO thermal_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 10.000 ;
END thermal_sensor

MACRO fakeram_256x64
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 8.000 BY 10.000 ;
END fakeram_256x64

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.324 BY 0.270 ;
END BUFx2_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  ORIGIN 0 0 ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_R

END LIBRARY
