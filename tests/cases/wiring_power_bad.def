# ============================================================================
# wiring_power_bad.def : a power grid shape changed
# ============================================================================
# Cut by cut_cases.py from a routed layout: two shapes of each layer and kind
# of the supply nets, six signal nets routed on M2 to M5 and their cells.
# One stripe of the first supply net is then shifted by 54 units.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slope_t1 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 266598 169560 ) ;
VIAS 17 ;
    - via1_2_38664_18_1_1074_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 1074  ;
    - via1_2_264438_18_1_7345_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 7345  ;
    - via1_2_245646_18_1_6823_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 6823  ;
    - via1_2_28242_18_1_784_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 784  ;
    - via1_2_19926_18_1_553_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 553  ;
    - via1_2_36612_18_1_1017_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 1017  ;
    - via1_2_19872_18_1_552_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 552  ;
    - via1_2_32832_18_1_912_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 912  ;
    - via1_2_14040_18_1_390_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 390  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
    - via7_8_544_1600_21_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 4  + ROWCOL 21 7  ;
    - via8_9_1600_1600_14_14_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 14 14  ;
    - VIA56_4_2_66_58 + RECT M5 ( -60 -126 ) ( 60 126 ) + RECT M6 ( -52 -127 ) ( 52 127 ) + RECT V5 ( 17 83 ) ( 41 115 ) + RECT V5 ( -41 83 ) ( -17 115 ) + RECT V5 ( 17 17 ) ( 41 49 ) + RECT V5 ( -41 17 ) ( -17 49 ) + RECT V5 ( 17 -49 ) ( 41 -17 )
       + RECT V5 ( -41 -49 ) ( -17 -17 ) + RECT V5 ( 17 -115 ) ( 41 -83 ) + RECT V5 ( -41 -115 ) ( -17 -83 ) ;
END VIAS
COMPONENTS 21 ;
    - _062564_ INVx1_ASAP7_75t_L + PLACED ( 175014 66150 ) S ;
    - _063444_ NOR2x1_ASAP7_75t_L + PLACED ( 117072 64800 ) FN ;
    - _074693_ AO32x1_ASAP7_75t_L + PLACED ( 175176 66150 ) S ;
    - _098265_ OR4x1_ASAP7_75t_L + PLACED ( 170802 64530 ) S ;
    - _099320_ OA332x1_ASAP7_75t_L + PLACED ( 177606 65340 ) FN ;
    - _099629_ OAI21x1_ASAP7_75t_L + PLACED ( 179280 68310 ) S ;
    - _099654_ OA331x1_ASAP7_75t_L + PLACED ( 178200 64260 ) FN ;
    - g_lane\[1\].u_lane.u_segment_writer.slot_kind_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 114804 57240 ) N ;
    - g_lane\[1\].u_lane.u_segment_writer.slot_kind_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 113076 59670 ) FS ;
    - g_lane\[1\].u_lane.u_segment_writer.slot_length_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 112698 58050 ) FS ;
    - g_lane\[1\].u_lane.u_segment_writer.slot_pass_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 113994 67770 ) FS ;
    - g_lane\[1\].u_lane.u_segment_writer.slot_pass_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 115506 67770 ) FS ;
    - g_lane\[1\].u_lane.u_segment_writer.slot_pass_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 113454 63720 ) N ;
    - g_lane\[2\].u_lane.u_segment_writer.slot_kind_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 174366 61560 ) N ;
    - g_lane\[2\].u_lane.u_segment_writer.slot_kind_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 174474 61830 ) FS ;
    - g_lane\[2\].u_lane.u_segment_writer.slot_length_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 175932 61020 ) N ;
    - rebuffer1574 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 175338 66420 ) N ;
    - rebuffer2925 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 148662 64800 ) N ;
    - rebuffer2926 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 142344 64800 ) N ;
    - u_packer.intake_valid_q$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 178686 81540 ) N ;
    - u_packer.next_lane_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 173988 66420 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 263506 84672 ) ( 263452 126288 )
      NEW M5 120 + SHAPE STRIPE ( 260752 84672 ) ( 260752 126288 )
      NEW M5 0 + SHAPE STRIPE ( 263452 126161 ) VIA56_4_2_66_58
      NEW M5 0 + SHAPE STRIPE ( 263452 120777 ) via5_6_120_288_1_2_58_322
      NEW M4 0 + SHAPE STRIPE ( 263452 126192 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 263452 125424 ) VIA45_1_2_58_58
      NEW M9 1600 + SHAPE STRIPE ( 265480 1071 ) ( 265480 169080 )
      NEW M9 1600 + SHAPE STRIPE ( 254680 1071 ) ( 254680 169080 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 168280 ) ( 266280 168280 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 157480 ) ( 266280 157480 )
      NEW M7 544 + SHAPE STRIPE ( 263368 1833 ) ( 263368 169080 )
      NEW M7 544 + SHAPE STRIPE ( 252568 1833 ) ( 252568 169080 )
      NEW M6 288 + SHAPE STRIPE ( 2228 34377 ) ( 263640 34377 )
      NEW M6 288 + SHAPE STRIPE ( 2228 28977 ) ( 263640 28977 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 232686 168210 ) ( 246726 168210 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 232686 167670 ) ( 246726 167670 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 232686 168210 ) ( 246726 168210 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 232686 167670 ) ( 246726 167670 )
      NEW M8 0 + SHAPE STRIPE ( 265480 168280 ) via8_9_1600_1600_14_14_114_114
      NEW M8 0 + SHAPE STRIPE ( 265480 157480 ) via8_9_1600_1600_14_14_114_114
      NEW M7 0 + SHAPE STRIPE ( 263368 168280 ) via7_8_544_1600_21_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 263368 157480 ) via7_8_544_1600_21_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 263368 163977 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 263368 158577 ) via6_7_544_288_4_7_78_78
      NEW M3 34 + SHAPE DRCFILL ( 260727 81810 ) ( 260817 81810 )
      NEW M3 0 + SHAPE STRIPE ( 260772 81810 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 260772 81810 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 260727 81270 ) ( 260817 81270 )
      NEW M3 0 + SHAPE STRIPE ( 260772 81270 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 260772 81270 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 239706 168210 ) via1_2_14040_18_1_390_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 239706 167670 ) via1_2_14040_18_1_390_36_36 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 263260 84288 ) ( 263260 125937 )
      NEW M5 120 + SHAPE STRIPE ( 260560 84288 ) ( 260560 125937 )
      NEW M5 0 + SHAPE STRIPE ( 263260 125793 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 263260 120393 ) via5_6_120_288_1_2_58_322
      NEW M4 0 + SHAPE STRIPE ( 263260 125808 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 263260 125040 ) VIA45_1_2_58_58
      NEW M9 1600 + SHAPE STRIPE ( 262280 1071 ) ( 262280 168489 )
      NEW M9 1600 + SHAPE STRIPE ( 251480 1071 ) ( 251480 168489 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 165080 ) ( 265518 165080 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 154280 ) ( 265518 154280 )
      NEW M7 544 + SHAPE STRIPE ( 262280 1449 ) ( 262280 165880 )
      NEW M7 544 + SHAPE STRIPE ( 251480 1449 ) ( 251480 165880 )
      NEW M6 288 + SHAPE STRIPE ( 2036 33993 ) ( 262552 33993 )
      NEW M6 288 + SHAPE STRIPE ( 2036 28593 ) ( 262552 28593 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 232686 168480 ) ( 246726 168480 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 232686 167940 ) ( 246726 167940 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 232686 168480 ) ( 246726 168480 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 232686 167940 ) ( 246726 167940 )
      NEW M8 0 + SHAPE STRIPE ( 262280 165080 ) via8_9_1600_1600_14_14_114_114
      NEW M8 0 + SHAPE STRIPE ( 262280 154280 ) via8_9_1600_1600_14_14_114_114
      NEW M7 0 + SHAPE STRIPE ( 262280 165080 ) via7_8_544_1600_21_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 262280 154280 ) via7_8_544_1600_21_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 262280 163593 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 262280 158193 ) via6_7_544_288_4_7_78_78
      NEW M3 34 + SHAPE DRCFILL ( 260535 82080 ) ( 260625 82080 )
      NEW M3 0 + SHAPE STRIPE ( 260580 82080 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 260580 82080 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 260535 81540 ) ( 260625 81540 )
      NEW M3 0 + SHAPE STRIPE ( 260580 81540 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 260580 81540 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 239706 168480 ) via1_2_14040_18_1_390_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 239706 167940 ) via1_2_14040_18_1_390_36_36 ;
END SPECIALNETS
NETS 6 ;
    - _000146_ ( _074693_ B1 ) ( _062564_ A ) ( u_packer.next_lane_q\[1\]$_DFFE_PP_ QN ) ( rebuffer1574 A ) ( u_packer.intake_valid_q$_DFFE_PP_ SI ) + USE SIGNAL
      + ROUTED M2 ( 175365 66501 ) RECT ( 5 -9 23 9 ) 
      NEW M2 ( 175329 66267 ) RECT ( 5 -9 23 9 ) 
      NEW M5 ( 178188 81468 ) ( * 81564 )
      NEW M5 ( 176124 66684 ) ( * 81564 )
      NEW M4 ( 176124 81564 ) ( 178188 * )
      NEW M4 ( 178188 81468 ) ( 179217 * )
      NEW M4 ( 175365 66684 ) ( 176124 * )
      NEW M3 ( 179217 81468 ) ( * 81657 )
      NEW M3 ( 175365 66501 ) ( * 66684 )
      NEW M3 ( 175365 66465 ) ( * 66501 )
      NEW M3 ( 175329 66375 ) ( * 66465 )
      NEW M3 ( 175329 66267 ) ( * 66375 )
      NEW M2 ( 175329 66465 ) ( 175365 * )
      NEW M2 ( 175311 66465 ) ( 175329 * )
      NEW M2 ( 175149 66375 ) ( 175329 * )
      NEW M2 ( 175311 66267 ) ( 175329 * )
      NEW M4 ( 178188 81564 ) VIA45
      NEW M4 ( 176124 81564 ) VIA45
      NEW M4 ( 178188 81468 ) VIA45
      NEW M4 ( 176124 66684 ) VIA45
      NEW M3 ( 179217 81468 ) VIA34
      NEW M3 ( 175365 66684 ) VIA34
      NEW M2 ( 179217 81657 ) VIA23
      NEW M2 ( 175365 66501 ) VIA23
      NEW M2 ( 175365 66465 ) VIA23
      NEW M2 ( 175329 66465 ) VIA23
      NEW M2 ( 175329 66375 ) VIA23
      NEW M2 ( 175329 66267 ) VIA23
      NEW M1 ( 175365 66501 ) VIA12
      NEW M1 ( 175311 66465 ) VIA12
      NEW M1 ( 175149 66375 ) VIA12
      NEW M1 ( 175311 66267 ) VIA12 ;
    - _000149_ ( _099654_ B3 ) ( _099654_ B2 ) ( _098265_ C ) ( g_lane\[2\].u_lane.u_segment_writer.slot_kind_q\[0\]$_DFFE_PP_ QN ) ( g_lane\[2\].u_lane.u_segment_writer.slot_kind_q\[1\]$_DFFE_PP_ SI ) + USE SIGNAL
      + ROUTED M5 ( 171468 64572 ) ( * 64668 )
      NEW M4 ( 171009 64668 ) ( 171468 * )
      NEW M4 ( 171468 64572 ) ( 174213 * )
      NEW M4 ( 174213 64476 ) ( 176697 * )
      NEW M3 ( 176697 64377 ) ( * 64476 )
      NEW M3 ( 176697 61785 ) ( * 64377 )
      NEW M3 ( 175041 61785 ) ( * 61983 )
      NEW M3 ( 174213 64476 ) ( * 64572 )
      NEW M3 ( 171009 64668 ) ( * 64683 )
      NEW M2 ( 170991 64683 ) ( 171009 * )
      NEW M2 ( 178335 64377 ) ( 178389 * )
      NEW M2 ( 176697 64377 ) ( 178335 * )
      NEW M2 ( 175689 61785 ) ( 176697 * )
      NEW M2 ( 175041 61785 ) ( 175689 * )
      NEW M4 ( 171468 64668 ) VIA45
      NEW M4 ( 171468 64572 ) VIA45
      NEW M3 ( 171009 64668 ) VIA34
      NEW M3 ( 174213 64572 ) VIA34
      NEW M3 ( 176697 64476 ) VIA34
      NEW M3 ( 174213 64476 ) VIA34
      NEW M2 ( 171009 64683 ) VIA23
      NEW M2 ( 176697 64377 ) VIA23
      NEW M2 ( 175041 61983 ) VIA23
      NEW M2 ( 176697 61785 ) VIA23
      NEW M2 ( 175041 61785 ) VIA23
      NEW M1 ( 170991 64683 ) VIA12
      NEW M1 ( 178389 64377 ) VIA12
      NEW M1 ( 178335 64377 ) VIA12
      NEW M1 ( 175689 61785 ) VIA12 ;
    - _000150_ ( _099320_ A1 ) ( _098265_ D ) ( g_lane\[2\].u_lane.u_segment_writer.slot_kind_q\[1\]$_DFFE_PP_ QN ) ( g_lane\[2\].u_lane.u_segment_writer.slot_length_q\[3\]$_DFFE_PP_ SI ) + USE SIGNAL
      + ROUTED M2 ( 171045 64647 ) RECT ( -23 -9 -5 9 ) 
      NEW M5 ( 171564 64668 ) ( * 64764 )
      NEW M4 ( 171081 64764 ) ( 171564 * )
      NEW M4 ( 176445 64668 ) ( 177921 * )
      NEW M4 ( 171564 64668 ) ( 176445 * )
      NEW M3 ( 177921 64668 ) ( * 65529 )
      NEW M3 ( 176445 61875 ) ( * 64668 )
      NEW M3 ( 176445 61137 ) ( * 61875 )
      NEW M3 ( 171081 64647 ) ( * 64764 )
      NEW M2 ( 177921 65529 ) ( 177957 * )
      NEW M2 ( 171045 64647 ) ( 171081 * )
      NEW M2 ( 175797 61875 ) ( 176445 * )
      NEW M4 ( 171564 64764 ) VIA45
      NEW M4 ( 171564 64668 ) VIA45
      NEW M3 ( 171081 64764 ) VIA34
      NEW M3 ( 177921 64668 ) VIA34
      NEW M3 ( 176445 64668 ) VIA34
      NEW M2 ( 177921 65529 ) VIA23
      NEW M2 ( 171081 64647 ) VIA23
      NEW M2 ( 176445 61875 ) VIA23
      NEW M2 ( 176445 61137 ) VIA23
      NEW M1 ( 177957 65529 ) VIA12
      NEW M1 ( 171045 64647 ) VIA12
      NEW M1 ( 175797 61875 ) VIA12 ;
    - _000151_ ( _063444_ B ) ( g_lane\[1\].u_lane.u_segment_writer.slot_kind_q\[0\]$_DFFE_PP_ QN ) ( rebuffer2925 A ) ( g_lane\[1\].u_lane.u_segment_writer.slot_length_q\[4\]$_DFFE_PP_ SI ) + USE SIGNAL
      + ROUTED M5 ( 148332 64976 ) RECT ( -12 15 12 28 ) 
      NEW M5 ( 126636 64976 ) RECT ( -12 15 12 41 ) 
      NEW M2 ( 115569 57465 ) RECT ( -23 -9 -5 9 ) 
      NEW M6 ( 126636 64976 ) ( 148332 * )
      NEW M5 ( 148332 64908 ) ( * 64976 )
      NEW M5 ( 126636 64956 ) ( * 64976 )
      NEW M5 ( 116844 58188 ) ( * 64860 )
      NEW M4 ( 117225 64956 ) ( 126636 * )
      NEW M4 ( 148332 64908 ) ( 148653 * )
      NEW M4 ( 116844 64860 ) ( 117225 * )
      NEW M4 ( 115569 58188 ) ( 116844 * )
      NEW M4 ( 113265 58188 ) ( 115569 * )
      NEW M3 ( 148653 64908 ) ( * 64917 )
      NEW M3 ( 117225 64881 ) ( * 64956 )
      NEW M3 ( 117225 64860 ) ( * 64881 )
      NEW M3 ( 115569 57465 ) ( * 58188 )
      NEW M3 ( 113265 58188 ) ( * 58203 )
      NEW M2 ( 148653 64917 ) ( 148689 * )
      NEW M2 ( 117225 64881 ) ( 117261 * )
      NEW M2 ( 115569 57465 ) ( 116127 * )
      NEW M5 ( 148332 64976 ) VIA56
      NEW M5 ( 126636 64976 ) VIA56
      NEW M4 ( 126636 64956 ) VIA45
      NEW M4 ( 148332 64908 ) VIA45
      NEW M4 ( 116844 64860 ) VIA45
      NEW M4 ( 116844 58188 ) VIA45
      NEW M3 ( 117225 64956 ) VIA34
      NEW M3 ( 148653 64908 ) VIA34
      NEW M3 ( 117225 64860 ) VIA34
      NEW M3 ( 115569 58188 ) VIA34
      NEW M3 ( 113265 58188 ) VIA34
      NEW M2 ( 148653 64917 ) VIA23
      NEW M2 ( 117225 64881 ) VIA23
      NEW M2 ( 113265 58203 ) VIA23
      NEW M2 ( 115569 57465 ) VIA23
      NEW M1 ( 148689 64917 ) VIA12
      NEW M1 ( 117261 64881 ) VIA12
      NEW M1 ( 116127 57465 ) VIA12 ;
    - _000152_ ( _063444_ A ) ( g_lane\[1\].u_lane.u_segment_writer.slot_kind_q\[1\]$_DFFE_PP_ QN ) ( rebuffer2926 A ) ( g_lane\[1\].u_lane.u_segment_writer.slot_pass_q\[4\]$_DFFE_PP_ SI ) + USE SIGNAL
      + ROUTED M2 ( 114399 59859 ) RECT ( 5 -9 41 9 ) 
      NEW M5 ( 126540 64860 ) ( * 65052 )
      NEW M4 ( 126540 65052 ) ( 131049 * )
      NEW M4 ( 131049 64908 ) ( 142353 * )
      NEW M4 ( 117333 64860 ) ( 126540 * )
      NEW M4 ( 114057 64188 ) ( 117333 * )
      NEW M3 ( 142353 64908 ) ( * 64917 )
      NEW M3 ( 131049 64908 ) ( * 65052 )
      NEW M3 ( 117333 64845 ) ( * 64860 )
      NEW M3 ( 117333 64188 ) ( * 64845 )
      NEW M3 ( 114309 59859 ) ( * 62217 )
      NEW M3 ( 114057 63837 ) ( * 64188 )
      NEW M3 ( 114057 62217 ) ( * 63837 )
      NEW M2 ( 142353 64917 ) ( 142371 * )
      NEW M2 ( 117333 64845 ) ( 117369 * )
      NEW M2 ( 114021 63837 ) ( 114057 * )
      NEW M2 ( 114057 62217 ) ( 114309 * )
      NEW M2 ( 114309 59859 ) ( 114399 * )
      NEW M4 ( 126540 65052 ) VIA45
      NEW M4 ( 126540 64860 ) VIA45
      NEW M3 ( 131049 65052 ) VIA34
      NEW M3 ( 142353 64908 ) VIA34
      NEW M3 ( 131049 64908 ) VIA34
      NEW M3 ( 117333 64860 ) VIA34
      NEW M3 ( 117333 64188 ) VIA34
      NEW M3 ( 114057 64188 ) VIA34
      NEW M2 ( 142353 64917 ) VIA23
      NEW M2 ( 117333 64845 ) VIA23
      NEW M2 ( 114057 63837 ) VIA23
      NEW M2 ( 114309 62217 ) VIA23
      NEW M2 ( 114057 62217 ) VIA23
      NEW M2 ( 114309 59859 ) VIA23
      NEW M1 ( 142371 64917 ) VIA12
      NEW M1 ( 117369 64845 ) VIA12
      NEW M1 ( 114399 59859 ) VIA12 ;
    - _000168_ ( _099629_ A1 ) ( g_lane\[1\].u_lane.u_segment_writer.slot_pass_q\[1\]$_DFFE_PP_ QN ) ( g_lane\[1\].u_lane.u_segment_writer.slot_pass_q\[2\]$_DFFE_PP_ SI ) + USE SIGNAL
      + ROUTED M5 ( 175644 68048 ) RECT ( -12 15 12 41 ) 
      NEW M5 ( 120012 68240 ) RECT ( -12 15 12 28 ) 
      NEW M7 ( 148112 68048 ) ( * 68240 )
      NEW M6 ( 120012 68240 ) ( 148112 * )
      NEW M6 ( 148112 68048 ) ( 175644 * )
      NEW M5 ( 175644 68028 ) ( * 68048 )
      NEW M5 ( 120012 68028 ) ( * 68240 )
      NEW M4 ( 175644 68028 ) ( 178821 * )
      NEW M4 ( 116001 68028 ) ( 120012 * )
      NEW M3 ( 178821 68028 ) ( * 68391 )
      NEW M3 ( 116001 67923 ) ( * 68028 )
      NEW M3 ( 116001 67815 ) ( * 67923 )
      NEW M2 ( 178821 68391 ) ( 179415 * )
      NEW M2 ( 115317 67815 ) ( 116001 * )
      NEW M6 ( 148112 68240 ) VIA67
      NEW M6 ( 148112 68048 ) VIA67
      NEW M5 ( 120012 68240 ) VIA56
      NEW M5 ( 175644 68048 ) VIA56
      NEW M4 ( 175644 68028 ) VIA45
      NEW M4 ( 120012 68028 ) VIA45
      NEW M3 ( 178821 68028 ) VIA34
      NEW M3 ( 116001 68028 ) VIA34
      NEW M2 ( 178821 68391 ) VIA23
      NEW M2 ( 116001 67923 ) VIA23
      NEW M2 ( 116001 67815 ) VIA23
      NEW M1 ( 179415 68391 ) VIA12
      NEW M1 ( 115317 67815 ) VIA12 ;
END NETS
END DESIGN
