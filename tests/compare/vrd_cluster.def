# Hand-made top for make compare-test: four pins, two partitions and a cell
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrd_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 606336 281472 ) ;
COMPONENTS 3 ;
    - u_engine vrd_engine + FIXED ( 12096 77016 ) N ;
    - u_quad0 vrd_quad + FIXED ( 139104 12096 ) N ;
    - u_tie TIELOx1_ASAP7_75t_R + PLACED ( 300024 140400 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - mesh_clk + NET mesh_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 303168 281430 ) N ;
    - evt_data[0] + NET evt_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 140400 ) N ;
    - dbl_data[0] + NET dbl_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 606294 140592 ) N ;
END PINS
END DESIGN
