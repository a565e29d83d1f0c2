VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
    - g1 AND2x2_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - r0$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - t0 TIELOx1_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
    - g2 INVx1_ASAP7_75t_L + PLACED ( 8000 2160 ) N ;
    - spare_001_tie TIELOx1_ASAP7_75t_L + PLACED ( 5000 5400 ) N ;
    - spare_001_00 NAND2xp5_ASAP7_75t_L + PLACED ( 5400 5400 ) N ;
    - spare_001_01 INVx1_ASAP7_75t_R + PLACED ( 6000 5400 ) N ;
    - spare_001_02 SDFHx1_ASAP7_75t_L + PLACED ( 5000 5670 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 3000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 7000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 3000 ) N ;
END PINS
END DESIGN
