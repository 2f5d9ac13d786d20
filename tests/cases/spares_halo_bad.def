# ============================================================================
# spares_halo_bad.def : a spare moved into a macro halo
# ============================================================================
# Cut by cut_cases.py from a routed layout: island 10, the macros
# and up to six registers within 20 um of the island, with connections only.
# The spare flip-flops' CLK pins are put on clk, as the spare cell plan asks.
# spare_10_nand2_0 is then moved to about 3 um from the nearest macro.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slope_t1 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 266598 169560 ) ;
COMPONENTS 44 ;
    - g_lane\[0\].u_lane.u_coef_buf0.u_macro fakeram_256x128 + FIXED ( 1088 84480 ) FN ;
    - g_lane\[0\].u_lane.u_coef_buf1.u_macro fakeram_256x128 + FIXED ( 41776 84480 ) N ;
    - g_lane\[0\].u_lane.u_flags.u_macro fakeregfile_128x64 + FIXED ( 1096 1080 ) S ;
    - g_lane\[0\].u_lane.u_segment_writer.u_segment.u_macro fakeram_256x64 + FIXED ( 41784 1080 ) FS ;
    - g_lane\[1\].u_lane.u_coef_buf0.u_macro fakeram_256x128 + FIXED ( 58496 84480 ) FN ;
    - g_lane\[1\].u_lane.u_coef_buf1.u_macro fakeram_256x128 + FIXED ( 99184 84480 ) N ;
    - g_lane\[1\].u_lane.u_flags.u_macro fakeregfile_128x64 + FIXED ( 58504 1080 ) S ;
    - g_lane\[1\].u_lane.u_segment_writer.u_segment.u_macro fakeram_256x64 + FIXED ( 99192 1080 ) FS ;
    - g_lane\[2\].u_lane.u_coef_buf0.u_macro fakeram_256x128 + FIXED ( 115904 84480 ) FN ;
    - g_lane\[2\].u_lane.u_coef_buf1.u_macro fakeram_256x128 + FIXED ( 156592 84480 ) N ;
    - g_lane\[2\].u_lane.u_flags.u_macro fakeregfile_128x64 + FIXED ( 115912 1080 ) S ;
    - g_lane\[2\].u_lane.u_segment_writer.u_segment.u_macro fakeram_256x64 + FIXED ( 156600 1080 ) FS ;
    - g_lane\[3\].u_lane.u_coef_buf0.u_macro fakeram_256x128 + FIXED ( 173312 84480 ) FN ;
    - g_lane\[3\].u_lane.u_coef_buf1.u_macro fakeram_256x128 + FIXED ( 213960 84480 ) N ;
    - g_lane\[3\].u_lane.u_flags.u_macro fakeregfile_128x64 + FIXED ( 173320 1080 ) S ;
    - g_lane\[3\].u_lane.u_segment_writer.u_segment.u_macro fakeram_256x64 + FIXED ( 213960 1080 ) FS ;
    - u_packer.u_fifo_hi.u_macro fakeram_256x64 + FIXED ( 248760 126480 ) N ;
    - u_packer.u_fifo_lo.u_macro fakeram_256x64 + FIXED ( 248760 84288 ) N ;
    - spare_10_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 194076 60750 ) S ;
    - spare_10_and2_1 AND2x2_ASAP7_75t_L + PLACED ( 194562 61020 ) N ;
    - spare_10_ao21_0 AO21x1_ASAP7_75t_L + PLACED ( 195210 60750 ) FS ;
    - spare_10_ao21_1 AO21x1_ASAP7_75t_L + PLACED ( 194886 60750 ) S ;
    - spare_10_ao22_0 AO22x1_ASAP7_75t_L + PLACED ( 195696 61020 ) N ;
    - spare_10_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 196344 60750 ) FS ;
    - spare_10_hb1_0 HB1xp67_ASAP7_75t_L + PLACED ( 196938 60750 ) S ;
    - spare_10_hb1_1 HB1xp67_ASAP7_75t_L + PLACED ( 197154 60750 ) FS ;
    - spare_10_inv_0 INVx1_ASAP7_75t_L + PLACED ( 193212 61020 ) FN ;
    - spare_10_inv_1 INVx1_ASAP7_75t_L + PLACED ( 193374 61020 ) N ;
    - spare_10_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 176320 42660 ) N ;
    - spare_10_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 193914 61020 ) FN ;
    - spare_10_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 194238 61020 ) N ;
    - spare_10_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 194562 60750 ) FS ;
    - spare_10_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 192618 60480 ) FN ;
    - spare_10_sdfh_1 SDFHx1_ASAP7_75t_L + PLACED ( 193968 60480 ) N ;
    - spare_10_sdfh_2 SDFHx1_ASAP7_75t_L + PLACED ( 195318 60480 ) N ;
    - spare_10_sdfh_3 SDFHx1_ASAP7_75t_L + PLACED ( 196668 60480 ) N ;
    - spare_10_tielo TIELOx1_ASAP7_75t_L + PLACED ( 193914 60750 ) FS ;
    - spare_10_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 195696 60750 ) S ;
    - g_lane\[2\].u_lane.u_coder_sp.code_q\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 197748 45360 ) FN ;
    - g_lane\[2\].u_lane.u_coder_sp.code_q\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 190890 45900 ) N ;
    - g_lane\[2\].u_lane.u_coder_sp.code_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 192240 45900 ) N ;
    - g_lane\[2\].u_lane.u_coder_sp.code_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 192456 48870 ) FS ;
    - g_lane\[2\].u_lane.u_coder_sp.code_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 191916 48600 ) N ;
    - g_lane\[2\].u_lane.u_coder_sp.code_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 191862 47790 ) S ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 133299 169518 ) N ;
END PINS
NETS 2 ;
    - spare_10_lo ( spare_10_tielo L ) ( spare_10_sdfh_0 D ) ( spare_10_sdfh_0 SE ) ( spare_10_sdfh_0 SI ) ( spare_10_sdfh_1 D ) ( spare_10_sdfh_1 SE ) ( spare_10_sdfh_1 SI ) ( spare_10_sdfh_2 D ) ( spare_10_sdfh_2 SE ) ( spare_10_sdfh_2 SI ) ( spare_10_sdfh_3 D ) ( spare_10_sdfh_3 SE ) ( spare_10_sdfh_3 SI ) ( spare_10_inv_0 A ) ( spare_10_inv_1 A ) ( spare_10_nand2_0 A ) ( spare_10_nand2_0 B ) ( spare_10_nor2_0 A ) ( spare_10_nor2_0 B ) ( spare_10_nor2_1 A ) ( spare_10_nor2_1 B ) ( spare_10_and2_0 A ) ( spare_10_and2_0 B ) ( spare_10_and2_1 A ) ( spare_10_and2_1 B ) ( spare_10_or2_0 A ) ( spare_10_or2_0 B ) ( spare_10_ao21_0 A1 ) ( spare_10_ao21_0 A2 ) ( spare_10_ao21_0 B ) ( spare_10_ao21_1 A1 ) ( spare_10_ao21_1 A2 ) ( spare_10_ao21_1 B ) ( spare_10_ao22_0 A1 ) ( spare_10_ao22_0 A2 ) ( spare_10_ao22_0 B1 ) ( spare_10_ao22_0 B2 ) ( spare_10_xor2_0 A ) ( spare_10_xor2_0 B ) ( spare_10_buf_0 A ) ( spare_10_hb1_0 A ) ( spare_10_hb1_1 A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( spare_10_sdfh_0 CLK ) ( spare_10_sdfh_1 CLK ) ( spare_10_sdfh_2 CLK ) ( spare_10_sdfh_3 CLK ) + USE CLOCK ;
END NETS
END DESIGN
