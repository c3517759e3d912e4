MACRO resolver_lane
  SIZE 100 BY 50 ;
END resolver_lane
