VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - launch SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - capture SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - hold2 BUFx4_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
END DESIGN
