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
    - eco_flag SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - q ( launch QN ) ( hold1 A ) ;
    - a ( hold1 Y ) ( hold2 A ) ;
    - b ( hold2 Y ) ( capture SI ) ;
    - din ( PIN din ) ( hold3 A ) ;
    - c ( hold3 Y ) ( capture D ) ;
END NETS
END DESIGN
