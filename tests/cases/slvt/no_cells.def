VERSION 5.8 ;
DESIGN no_cells ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
