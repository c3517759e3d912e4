VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN anycast_resolver ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 200000 ) ;
ROW ROW_0 asap7sc7p5t 0 50000 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 120000 N DO 925 BY 1 STEP 54 0 ;
VIAS 1 ;
    - VIA67_generated + RECT M6 ( -100 -100 ) ( 100 100 ) + RECT V6 ( -20 -20 ) ( 20 20 ) + RECT M7 ( -100 -100 ) ( 100 100 ) ;
END VIAS
COMPONENTS 7 ;
    - u_lane0 resolver_lane + FIXED ( 0 155000 ) N ;
    - u_lane1 resolver_lane + FIXED ( 0 5000 ) N ;
    - u_sensor thermal_sensor + FIXED ( 60000 30000 ) N ;
    - _1_ BUFx2_ASAP7_75t_R + PLACED ( 57000 28000 ) N ;
    - _2_ BUFx2_ASAP7_75t_R + PLACED ( 5000 160000 ) N ;
    - _3_ BUFx2_ASAP7_75t_R + PLACED ( 70000 150000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1000 120000 ) N ;
END COMPONENTS
PINS 12 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -20 -1000 ) ( 20 1000 )
        + FIXED ( 20 20000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M8 ( -20 -1000 ) ( 20 1000 )
        + FIXED ( 20 23100 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 43000 300 ) N ;
    - overtemp_alarm + NET overtemp_alarm + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 20000 300 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 45000 300 ) N ;
    - reg_wdata[0] + NET reg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 10000 300 ) N ;
    - req_valid[0] + NET req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 49700 170000 ) N ;
    - req_valid[1] + NET req_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 70000 100300 ) N ;
    - res_valid[0] + NET res_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 300 100000 ) N ;
    - res_valid[1] + NET res_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -16 ) ( 300 16 )
        + FIXED ( 30000 300 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 42000 300 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 47000 300 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M8 2000 + SHAPE STRIPE ( 0 20000 ) ( 100000 20000 )
      NEW M9 2000 + SHAPE STRIPE ( 20000 2000 ) ( 20000 190000 ) + USE POWER ;
    - VSS ( * VSS )
      + ROUTED M8 2000 + SHAPE STRIPE ( 0 23100 ) ( 100000 23100 )
      + USE GROUND ;
END SPECIALNETS
NETS 2 ;
    - req_valid[0] ( PIN req_valid[0] ) ( _3_ A ) + USE SIGNAL
      + ROUTED M4 ( 49400 170000 ) ( 46000 * )
      NEW M4 ( 46000 170000 ) VIA45
      NEW M5 ( 46000 170000 ) ( * 120100 )
      NEW M2 ( 45100 120100 ) VIA23 ;
    - reg_wdata[0] ( PIN reg_wdata[0] ) ( _2_ A ) + USE SIGNAL
      + ROUTED M7 ( 10000 0 ) ( * 50100 )
      NEW M6 ( 10000 50100 ) VIA67_generated
      NEW M6 ( 10000 50100 ) ( 5100 * )
      NEW M8 ( 10000 40000 ) ( * 50100 ) ;
END NETS
END DESIGN
