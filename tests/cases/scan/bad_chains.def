VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nfc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 3840 7560 FS DO 400 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - core_a sg13g2_sdfrbpq_1 + PLACED ( 10080 3780 ) N ;
    - host_a sg13g2_sdfrbpq_1 + PLACED ( 30240 3780 ) N ;
    - u_sync.stage\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 50400 3780 ) N ;
    - u_sync.stage\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 70560 3780 ) N ;
    - core_b sg13g2_sdfrbpq_1 + PLACED ( 10080 7560 ) FS ;
    - core_c sg13g2_sdfrbpq_1 + PLACED ( 30240 7560 ) FS ;
    - core_d sg13g2_sdfrbpq_1 + PLACED ( 50400 7560 ) FS ;
    - host_b sg13g2_sdfrbpq_1 + PLACED ( 70560 7560 ) FS ;
    - scan_lockup_2_0 sg13g2_dllrq_1 + PLACED ( 90720 7560 ) FS ;
    - scan_lockup_2_0_tie sg13g2_tiehi + PLACED ( 110880 7560 ) FS ;
    - host_c sg13g2_sdfrbpq_1 + PLACED ( 131040 7560 ) FS ;
    - host_d sg13g2_sdfrbpq_1 + PLACED ( 151200 7560 ) FS ;
END COMPONENTS
PINS 12 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - clk_host + NET clk_host + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - rb_n + NET rb_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 18 ;
    - clk_core ( PIN clk_core ) ( core_a CLK ) ( core_b CLK ) ( core_c CLK ) ( core_d CLK ) + USE SIGNAL ;
    - clk_host ( PIN clk_host ) ( host_a CLK ) ( host_b CLK ) ( host_c CLK ) ( host_d CLK )
      ( u_sync.stage\[0\]$_DFF_PP0_ CLK ) ( u_sync.stage\[1\]$_DFF_PP0_ CLK ) ( scan_lockup_2_0 GATE_N ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( core_a SCE ) ( core_b SCE ) ( core_c SCE ) ( core_d SCE ) ( host_a SCE )
      ( host_b SCE ) ( host_c SCE ) ( host_d SCE ) ( u_sync.stage\[0\]$_DFF_PP0_ SCE ) ( u_sync.stage\[1\]$_DFF_PP0_ SCE ) + USE SIGNAL ;
    - rb_n ( PIN rb_n ) ( u_sync.stage\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_a SCD ) + USE SIGNAL ;
    - core_a_q ( core_a Q ) ( host_a SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( host_a Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_sync.stage\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_sync.stage\[0\]$_DFF_PP0_ Q ) ( u_sync.stage\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - sync_q ( u_sync.stage\[1\]$_DFF_PP0_ Q ) ( u_sync.stage\[1\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( core_b SCD ) + USE SIGNAL ;
    - core_b_q ( core_b Q ) ( core_c SCD ) + USE SIGNAL ;
    - core_c_q ( core_c Q ) ( core_d SCD ) + USE SIGNAL ;
    - core_d_q ( core_d Q ) ( scan_lockup_2_0 D ) + USE SIGNAL ;
    - lockup_high ( scan_lockup_2_0_tie L_HI ) ( scan_lockup_2_0 RESET_B ) + USE SIGNAL ;
    - lockup_q ( scan_lockup_2_0 Q ) ( host_b SCD ) + USE SIGNAL ;
    - host_b_q ( host_b Q ) ( host_c SCD ) + USE SIGNAL ;
    - host_c_q ( host_c Q ) ( host_d SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( host_d Q ) + USE SIGNAL ;
END NETS
END DESIGN
