VERSION 5.8 ;
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.404 BY 0.27 ;
END SDFHx1_ASAP7_75t_L
MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.080 BY 0.27 ;
END DFFHQNx1_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L
END LIBRARY
