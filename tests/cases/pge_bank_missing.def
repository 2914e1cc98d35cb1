# ---------------------------------------------------------------------------
# pge_bank_missing.def : final layout without the macro of frame bank 15
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 362880 103680 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 N DO 6640 BY 368 STEP 54 270 ;
COMPONENTS 24 ;
    - bank\[0\].u_frame_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 61560 59520 ) FN + HALO 540 540 540 540 ;
    - bank\[10\].u_frame_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 309798 59520 ) FN + HALO 540 540 540 540 ;
    - bank\[11\].u_frame_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 338580 59520 ) N + HALO 540 540 540 540 ;
    - bank\[12\].u_frame_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 262062 2160 ) FN + HALO 540 540 540 540 ;
    - bank\[13\].u_frame_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 290898 2160 ) N + HALO 540 540 540 540 ;
    - bank\[14\].u_frame_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 309798 2160 ) FN + HALO 540 540 540 540 ;
    - bank\[15\].u_frame_bank.rdata\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 327186 5130 ) FS ;
    - bank\[1\].u_frame_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 90396 59520 ) N + HALO 540 540 540 540 ;
    - bank\[2\].u_frame_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 109242 59520 ) FN + HALO 540 540 540 540 ;
    - bank\[3\].u_frame_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 138078 59520 ) N + HALO 540 540 540 540 ;
    - bank\[4\].u_frame_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 61560 2160 ) FN + HALO 540 540 540 540 ;
    - bank\[5\].u_frame_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 90396 2160 ) N + HALO 540 540 540 540 ;
    - bank\[6\].u_frame_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 109242 2160 ) FN + HALO 540 540 540 540 ;
    - bank\[7\].u_frame_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 138078 2160 ) N + HALO 540 540 540 540 ;
    - bank\[8\].u_frame_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 262062 59520 ) FN + HALO 540 540 540 540 ;
    - bank\[9\].u_frame_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 290898 59520 ) N + HALO 540 540 540 540 ;
    - port\[0\].u_lookup.u_tag_ram.u_macro fakeram_32x46 + FIXED ( 194238 77376 ) FN + HALO 540 540 540 540 ;
    - port\[1\].u_lookup.u_tag_ram.u_macro fakeram_32x46 + FIXED ( 216540 77376 ) N + HALO 540 540 540 540 ;
    - port\[2\].u_lookup.u_tag_ram.u_macro fakeram_32x46 + FIXED ( 194238 15120 ) FN + HALO 540 540 540 540 ;
    - port\[3\].u_lookup.u_tag_ram.u_macro fakeram_32x46 + FIXED ( 216540 15120 ) N + HALO 540 540 540 540 ;
    - u_replay_queue.u_ram_high.u_macro fakeregfile_64x64 + FIXED ( 32400 22752 ) FN + HALO 540 540 540 540 ;
    - u_replay_queue.u_ram_low.u_macro fakeregfile_64x64 + FIXED ( 32400 52944 ) FN + HALO 540 540 540 540 ;
    - u_stall_control.stall_q$_DFF_P_ SDFHx1_ASAP7_75t_L + FIXED ( 3240 56700 ) N ;
    - _28662_ INVx1_ASAP7_75t_L + PLACED ( 211950 74790 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 1 ;
    - _11020_ ( _28662_ A ) ( u_stall_control.stall_q$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
