UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 8 ;
 - u_lane0 resolver_lane + PLACED ( 0 0 ) N ;
 - u_lane1 resolver_lane + PLACED ( 0 56000 ) N ;
 - u_lane2 resolver_lane + PLACED ( 0 112000 ) N ;
 - u_lane3 resolver_lane + PLACED ( 0 168000 ) N ;
 - u_lane4 resolver_lane + PLACED ( 0 224000 ) N ;
 - u_lane5 resolver_lane + PLACED ( 0 280000 ) N ;
 - u_lane6 resolver_lane + PLACED ( 0 336000 ) N ;
 - u_lane7 resolver_lane + PLACED ( 120000 0 ) N ;
END COMPONENTS
