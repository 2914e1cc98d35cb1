# ---------------------------------------------------------------------------
# pge_8banks_first_outline.def : outline of the derivative's first plan
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pge_8banks ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209952 103680 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3808 BY 1 STEP 54 0 ;
ROW ROW_367 asap7sc7p5t 2160 101250 FS DO 3808 BY 1 STEP 54 0 ;
END DESIGN
