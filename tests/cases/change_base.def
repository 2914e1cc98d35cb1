VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN change_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - clkbuf_0_clk BUFx4f_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - _01_ AND2x2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - _02_ OR2x2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - _03_ NOR2x1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_stat.ack\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 2160 ) FS ;
    - spare_0_sdfh_0 SDFHx1_ASAP7_75t_L + FIXED ( 6000 2160 ) FS ;
    - u_stat.ack\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3000 3240 ) N ;
    - u_stat.idle$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4000 3240 ) N ;
    - spare_0_tielo TIELOx1_ASAP7_75t_L + FIXED ( 6000 1080 ) N ;
    - _04_ INVx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - _05_ INVx1_ASAP7_75t_L + PLACED ( 5000 2160 ) FS ;
    - _06_ BUFx2_ASAP7_75t_L + PLACED ( 5000 3240 ) N ;
END COMPONENTS
END DESIGN
