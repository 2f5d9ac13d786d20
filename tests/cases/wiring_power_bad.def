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
COMPONENTS 20 ;
    - _062210_ INVx1_ASAP7_75t_L + PLACED ( 244458 78300 ) N ;
    - _062230_ INVx1_ASAP7_75t_L + PLACED ( 252342 78840 ) FN ;
    - _062551_ INVx1_ASAP7_75t_L + PLACED ( 236466 123390 ) FS ;
    - _062558_ INVx1_ASAP7_75t_L + PLACED ( 236790 115560 ) N ;
    - _063452_ OR3x1_ASAP7_75t_L + PLACED ( 233334 124470 ) S ;
    - _065199_ INVx1_ASAP7_75t_L + PLACED ( 256608 79920 ) N ;
    - _072478_ INVx1_ASAP7_75t_L + PLACED ( 245754 81810 ) S ;
    - _096019_ AO332x1_ASAP7_75t_L + PLACED ( 233766 123390 ) S ;
    - hold3741 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 247752 38610 ) FS ;
    - hold4255 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 259416 69930 ) FS ;
    - hold4568 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 209790 115020 ) N ;
    - u_packer.block_sent_q$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 241218 82890 ) S ;
    - u_packer.queue_q\[116\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 255258 80190 ) FS ;
    - u_packer.queue_q\[124\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 251586 79110 ) FS ;
    - u_packer.queue_q\[60\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 243702 77760 ) FN ;
    - u_packer.queue_q\[62\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 252450 77760 ) N ;
    - u_packer.queue_q\[69\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 244674 82080 ) N ;
    - u_packer.read_ptr_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 235278 115560 ) N ;
    - u_packer.read_ptr_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 232794 122310 ) S ;
    - u_packer.write_ptr_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 235332 125010 ) FS ;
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
    - _000061_ ( _062210_ A ) ( u_packer.queue_q\[60\]$_DFFE_PP_ QN ) ( u_packer.queue_q\[62\]$_DFFE_PP_ SI ) + USE SIGNAL
      + ROUTED M5 ( 251484 77868 ) ( * 77964 )
      NEW M5 ( 247116 77868 ) ( * 78540 )
      NEW M4 ( 245133 78540 ) ( 247116 * )
      NEW M4 ( 251484 77964 ) ( 252945 * )
      NEW M4 ( 247116 77868 ) ( 251484 * )
      NEW M3 ( 252945 77877 ) ( * 77964 )
      NEW M3 ( 245133 78525 ) ( * 78540 )
      NEW M3 ( 243873 77985 ) ( * 78525 )
      NEW M2 ( 244485 78525 ) ( 245133 * )
      NEW M2 ( 243873 78525 ) ( 244485 * )
      NEW M2 ( 243729 77985 ) ( 243873 * )
      NEW M4 ( 247116 78540 ) VIA45
      NEW M4 ( 251484 77964 ) VIA45
      NEW M4 ( 251484 77868 ) VIA45
      NEW M4 ( 247116 77868 ) VIA45
      NEW M3 ( 245133 78540 ) VIA34
      NEW M3 ( 252945 77964 ) VIA34
      NEW M2 ( 245133 78525 ) VIA23
      NEW M2 ( 243873 78525 ) VIA23
      NEW M2 ( 243873 77985 ) VIA23
      NEW M2 ( 252945 77877 ) VIA23
      NEW M1 ( 244485 78525 ) VIA12
      NEW M1 ( 243729 77985 ) VIA12 ;
    - _000070_ ( _072478_ A ) ( u_packer.queue_q\[69\]$_DFFE_PP_ QN ) ( u_packer.block_sent_q$_SDFF_PP0_ SI ) + USE SIGNAL
      + ROUTED M5 ( 242316 83004 ) ( * 83100 )
      NEW M4 ( 242073 83100 ) ( 242316 * )
      NEW M4 ( 242316 83004 ) ( 245961 * )
      NEW M3 ( 245961 82125 ) ( * 83004 )
      NEW M3 ( 245961 82035 ) ( * 82125 )
      NEW M3 ( 242073 83043 ) ( * 83100 )
      NEW M2 ( 245961 82125 ) ( 245997 * )
      NEW M2 ( 245889 82035 ) ( 245961 * )
      NEW M4 ( 242316 83100 ) VIA45
      NEW M4 ( 242316 83004 ) VIA45
      NEW M3 ( 242073 83100 ) VIA34
      NEW M3 ( 245961 83004 ) VIA34
      NEW M2 ( 242073 83043 ) VIA23
      NEW M2 ( 245961 82125 ) VIA23
      NEW M2 ( 245961 82035 ) VIA23
      NEW M1 ( 245997 82125 ) VIA12
      NEW M1 ( 245889 82035 ) VIA12 ;
    - _000117_ ( _065199_ A ) ( u_packer.queue_q\[116\]$_DFFE_PP_ QN ) ( hold4255 A ) + USE SIGNAL
      + ROUTED M2 ( 256581 80235 ) RECT ( 5 -9 23 9 ) 
      NEW M5 ( 257628 70092 ) ( * 78156 )
      NEW M4 ( 257157 78156 ) ( 257628 * )
      NEW M4 ( 257628 70092 ) ( 259425 * )
      NEW M3 ( 259425 70083 ) ( * 70092 )
      NEW M3 ( 257157 78156 ) ( * 80145 )
      NEW M3 ( 256581 80145 ) ( * 80235 )
      NEW M2 ( 256635 80145 ) ( 257157 * )
      NEW M2 ( 256581 80145 ) ( 256635 * )
      NEW M2 ( 259425 70083 ) ( 259443 * )
      NEW M4 ( 257628 78156 ) VIA45
      NEW M4 ( 257628 70092 ) VIA45
      NEW M3 ( 257157 78156 ) VIA34
      NEW M3 ( 259425 70092 ) VIA34
      NEW M2 ( 256581 80235 ) VIA23
      NEW M2 ( 257157 80145 ) VIA23
      NEW M2 ( 256581 80145 ) VIA23
      NEW M2 ( 259425 70083 ) VIA23
      NEW M1 ( 256581 80235 ) VIA12
      NEW M1 ( 256635 80145 ) VIA12
      NEW M1 ( 259443 70083 ) VIA12 ;
    - _000125_ ( _062230_ A ) ( u_packer.queue_q\[124\]$_DFFE_PP_ QN ) ( hold3741 A ) + USE SIGNAL
      + ROUTED M2 ( 252477 79065 ) RECT ( 5 -9 23 9 ) 
      NEW M5 ( 252108 41424 ) RECT ( -12 -28 12 -15 ) 
      NEW M5 ( 251388 41424 ) RECT ( -12 15 12 28 ) 
      NEW M5 ( 251388 38800 ) RECT ( -12 -28 12 -15 ) 
      NEW M4 ( 247836 38748 ) RECT ( 11 -12 61 12 ) 
      NEW M2 ( 247833 38763 ) RECT ( 5 -9 23 9 ) 
      NEW M5 ( 247836 38800 ) RECT ( -12 15 12 28 ) 
      NEW M6 ( 251388 41424 ) ( 252108 * )
      NEW M6 ( 247836 38800 ) ( 251388 * )
      NEW M5 ( 252108 41424 ) ( * 74556 )
      NEW M5 ( 251388 38800 ) ( * 41424 )
      NEW M5 ( 247836 38748 ) ( * 38800 )
      NEW M4 ( 252108 74556 ) ( 252477 * )
      NEW M4 ( 247833 38748 ) ( 247836 * )
      NEW M3 ( 252477 79065 ) ( * 79155 )
      NEW M3 ( 252477 74556 ) ( * 79065 )
      NEW M3 ( 247833 38748 ) ( * 38763 )
      NEW M2 ( 252477 79155 ) ( 252909 * )
      NEW M2 ( 247779 38763 ) ( 247833 * )
      NEW M5 ( 252108 41424 ) VIA56
      NEW M5 ( 251388 41424 ) VIA56
      NEW M5 ( 251388 38800 ) VIA56
      NEW M5 ( 247836 38800 ) VIA56
      NEW M4 ( 252108 74556 ) VIA45
      NEW M4 ( 247836 38748 ) VIA45
      NEW M3 ( 252477 74556 ) VIA34
      NEW M3 ( 247833 38748 ) VIA34
      NEW M2 ( 252477 79155 ) VIA23
      NEW M2 ( 252477 79065 ) VIA23
      NEW M2 ( 247833 38763 ) VIA23
      NEW M1 ( 252909 79155 ) VIA12
      NEW M1 ( 252477 79065 ) VIA12
      NEW M1 ( 247779 38763 ) VIA12 ;
    - _000132_ ( _096019_ B1 ) ( _063452_ A ) ( _062551_ A ) ( u_packer.write_ptr_q\[3\]$_DFFE_PP_ QN ) ( hold4568 A ) + USE SIGNAL
      + ROUTED M2 ( 236493 123615 ) RECT ( 5 -9 23 9 ) 
      NEW M5 ( 230796 123216 ) RECT ( -12 -28 12 -15 ) 
      NEW M4 ( 209820 115212 ) RECT ( 11 -12 61 12 ) 
      NEW M2 ( 209817 115209 ) RECT ( 5 -9 23 9 ) 
      NEW M5 ( 209820 123216 ) RECT ( -12 15 12 28 ) 
      NEW M3 ( 209817 115212 ) RECT ( -9 8 9 20 ) 
      NEW M6 ( 209820 123216 ) ( 230796 * )
      NEW M5 ( 230796 123216 ) ( * 123516 )
      NEW M5 ( 209820 115212 ) ( * 123216 )
      NEW M4 ( 234045 123516 ) ( 236493 * )
      NEW M4 ( 230796 123516 ) ( 234045 * )
      NEW M4 ( 209817 115212 ) ( 209820 * )
      NEW M3 ( 236493 123615 ) ( * 125055 )
      NEW M3 ( 236493 123516 ) ( * 123615 )
      NEW M3 ( 234045 123543 ) ( * 124551 )
      NEW M3 ( 234045 123516 ) ( * 123543 )
      NEW M3 ( 209817 115209 ) ( * 115212 )
      NEW M2 ( 236493 125055 ) ( 236655 * )
      NEW M2 ( 233577 124551 ) ( 234045 * )
      NEW M2 ( 234045 123543 ) ( 234063 * )
      NEW M5 ( 230796 123216 ) VIA56
      NEW M5 ( 209820 123216 ) VIA56
      NEW M4 ( 230796 123516 ) VIA45
      NEW M4 ( 209820 115212 ) VIA45
      NEW M3 ( 236493 123516 ) VIA34
      NEW M3 ( 234045 123516 ) VIA34
      NEW M3 ( 209817 115212 ) VIA34
      NEW M2 ( 236493 125055 ) VIA23
      NEW M2 ( 234045 124551 ) VIA23
      NEW M2 ( 236493 123615 ) VIA23
      NEW M2 ( 234045 123543 ) VIA23
      NEW M2 ( 209817 115209 ) VIA23
      NEW M1 ( 236655 125055 ) VIA12
      NEW M1 ( 233577 124551 ) VIA12
      NEW M1 ( 236493 123615 ) VIA12
      NEW M1 ( 234063 123543 ) VIA12
      NEW M1 ( 209817 115209 ) VIA12 ;
    - _000139_ ( _062558_ A ) ( u_packer.read_ptr_q\[2\]$_DFFE_PP_ QN ) ( u_packer.read_ptr_q\[4\]$_DFFE_PP_ SI ) + USE SIGNAL
      + ROUTED M3 ( 233649 122463 ) RECT ( -9 5 9 17 ) 
      NEW M5 ( 235980 115884 ) ( * 122460 )
      NEW M4 ( 233649 122460 ) ( 235980 * )
      NEW M4 ( 235980 115884 ) ( 236565 * )
      NEW M3 ( 236565 115641 ) ( * 115884 )
      NEW M3 ( 233649 122460 ) ( * 122463 )
      NEW M2 ( 236601 115641 ) ( 236817 * )
      NEW M2 ( 236565 115641 ) ( 236601 * )
      NEW M4 ( 235980 122460 ) VIA45
      NEW M4 ( 235980 115884 ) VIA45
      NEW M3 ( 233649 122460 ) VIA34
      NEW M3 ( 236565 115884 ) VIA34
      NEW M2 ( 233649 122463 ) VIA23
      NEW M2 ( 236565 115641 ) VIA23
      NEW M1 ( 236817 115641 ) VIA12
      NEW M1 ( 236601 115641 ) VIA12 ;
END NETS
END DESIGN
