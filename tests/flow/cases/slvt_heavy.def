DESIGN bad ;
COMPONENTS 3 ;
 - a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
 - b INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
 - c INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
