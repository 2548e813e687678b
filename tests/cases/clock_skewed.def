VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ioca ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 2430 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2052 2700 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2052 2970 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2052 3240 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2052 3510 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2052 3780 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2052 4050 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2052 4320 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2052 4590 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2052 4860 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2052 5130 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2052 5400 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2052 5670 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2052 5940 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2052 6210 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2052 6480 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2052 6750 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2052 7020 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2052 7290 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2052 7560 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2052 7830 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2052 8100 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2052 8370 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2052 8640 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2052 8910 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2052 9180 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2052 9450 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2052 9720 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2052 9990 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2052 10260 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2052 10530 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2052 10800 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2052 11070 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2052 11340 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2052 11610 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2052 11880 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2052 12150 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2052 12420 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2052 12690 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2052 12960 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2052 13230 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2052 13500 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2052 13770 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2052 14040 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2052 14310 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2052 14580 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2052 14850 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2052 15120 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2052 15390 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2052 15660 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2052 15930 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2052 16200 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2052 16470 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2052 16740 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2052 17010 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2052 17280 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2052 17550 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2052 17820 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2052 18090 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2052 18360 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2052 18630 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2052 18900 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2052 19170 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2052 19440 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2052 19710 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2052 19980 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2052 20250 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2052 20520 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2052 20790 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2052 21060 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2052 21330 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2052 21600 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2052 21870 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2052 22140 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2052 22410 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2052 22680 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2052 22950 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2052 23220 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2052 23490 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2052 23760 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2052 24030 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2052 24300 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2052 24570 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2052 24840 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2052 25110 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2052 25380 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2052 25650 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2052 25920 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2052 26190 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2052 26460 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2052 26730 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2052 27000 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2052 27270 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2052 27540 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2052 27810 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2052 28080 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2052 28350 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2052 28620 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2052 28890 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2052 29160 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2052 29430 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2052 29700 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2052 29970 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2052 30240 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2052 30510 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2052 30780 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2052 31050 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2052 31320 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2052 31590 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2052 31860 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2052 32130 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2052 32400 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2052 32670 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2052 32940 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2052 33210 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2052 33480 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2052 33750 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2052 34020 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2052 34290 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2052 34560 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2052 34830 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2052 35100 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2052 35370 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2052 35640 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2052 35910 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2052 36180 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2052 36450 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2052 36720 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2052 36990 FS DO 665 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 2052 37260 N DO 665 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 2052 37530 FS DO 665 BY 1 STEP 54 0 ;
TRACKS X 116 DO 499 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 499 STEP 80 LAYER Pad ;
TRACKS X 116 DO 499 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 499 STEP 80 LAYER M9 ;
TRACKS X 116 DO 499 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 499 STEP 80 LAYER M8 ;
TRACKS X 16 DO 625 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 625 STEP 64 LAYER M7 ;
TRACKS X 60 DO 832 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 625 STEP 64 LAYER M6 ;
TRACKS X 12 DO 833 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 833 STEP 48 LAYER M5 ;
TRACKS X 45 DO 1110 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 833 STEP 48 LAYER M4 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 1111 STEP 36 LAYER M3 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 148 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 148 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 148 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 148 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 148 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 148 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 148 STEP 270 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 1111 STEP 36 LAYER M1 ;
COMPONENTS 48 ;
    - delay1 BUFx2_ASAP7_75t_R + PLACED ( 20412 18630 ) FS ;
    - delay10 BUFx2_ASAP7_75t_R + PLACED ( 19062 18630 ) FS ;
    - delay11 BUFx2_ASAP7_75t_R + PLACED ( 19224 18900 ) N ;
    - delay12 BUFx2_ASAP7_75t_R + PLACED ( 18954 18900 ) N ;
    - delay13 BUFx2_ASAP7_75t_R + PLACED ( 19170 19170 ) FS ;
    - delay14 BUFx2_ASAP7_75t_R + PLACED ( 19170 19440 ) N ;
    - delay15 BUFx2_ASAP7_75t_R + PLACED ( 18954 19710 ) FS ;
    - delay16 BUFx2_ASAP7_75t_R + PLACED ( 19224 19710 ) FS ;
    - delay17 BUFx2_ASAP7_75t_R + PLACED ( 19008 19980 ) N ;
    - delay18 BUFx2_ASAP7_75t_R + PLACED ( 19278 19980 ) N ;
    - delay19 BUFx2_ASAP7_75t_R + PLACED ( 19224 20250 ) FS ;
    - delay2 BUFx2_ASAP7_75t_R + PLACED ( 20142 18630 ) FS ;
    - delay20 BUFx2_ASAP7_75t_R + PLACED ( 19548 20520 ) N ;
    - delay21 BUFx2_ASAP7_75t_R + PLACED ( 19278 20520 ) N ;
    - delay22 BUFx2_ASAP7_75t_R + PLACED ( 19548 20790 ) FS ;
    - delay23 BUFx2_ASAP7_75t_R + PLACED ( 19278 20790 ) FS ;
    - delay24 BUFx2_ASAP7_75t_R + PLACED ( 19278 21060 ) N ;
    - delay25 BUFx2_ASAP7_75t_R + PLACED ( 19278 21330 ) FS ;
    - delay26 BUFx2_ASAP7_75t_R + PLACED ( 19548 21060 ) N ;
    - delay27 BUFx2_ASAP7_75t_R + PLACED ( 19170 21600 ) N ;
    - delay28 BUFx2_ASAP7_75t_R + PLACED ( 19548 21330 ) FS ;
    - delay29 BUFx2_ASAP7_75t_R + PLACED ( 19440 21600 ) N ;
    - delay3 BUFx2_ASAP7_75t_R + PLACED ( 19872 18630 ) FS ;
    - delay30 BUFx2_ASAP7_75t_R + PLACED ( 19818 21060 ) N ;
    - delay31 BUFx2_ASAP7_75t_R + PLACED ( 19710 21600 ) N ;
    - delay32 BUFx2_ASAP7_75t_R + PLACED ( 19818 21330 ) FS ;
    - delay33 BUFx2_ASAP7_75t_R + PLACED ( 19980 21600 ) N ;
    - delay34 BUFx2_ASAP7_75t_R + PLACED ( 20088 21330 ) FS ;
    - delay35 BUFx2_ASAP7_75t_R + PLACED ( 20250 21600 ) N ;
    - delay36 BUFx2_ASAP7_75t_R + PLACED ( 20628 21330 ) FS ;
    - delay37 BUFx2_ASAP7_75t_R + PLACED ( 20358 21330 ) FS ;
    - delay38 BUFx2_ASAP7_75t_R + PLACED ( 20844 21060 ) N ;
    - delay39 BUFx2_ASAP7_75t_R + PLACED ( 20574 21060 ) N ;
    - delay4 BUFx2_ASAP7_75t_R + PLACED ( 19926 18360 ) N ;
    - delay40 BUFx2_ASAP7_75t_R + PLACED ( 20790 20790 ) FS ;
    - delay5 BUFx2_ASAP7_75t_R + PLACED ( 19602 18630 ) FS ;
    - delay6 BUFx2_ASAP7_75t_R + PLACED ( 19602 18360 ) N ;
    - delay7 BUFx2_ASAP7_75t_R + PLACED ( 19332 18630 ) FS ;
    - delay8 BUFx2_ASAP7_75t_R + PLACED ( 19332 18360 ) N ;
    - delay9 BUFx2_ASAP7_75t_R + PLACED ( 19494 18900 ) N ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 21060 20520 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 21060 20250 ) FS ;
    - flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 21060 20790 ) FS ;
    - flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 21060 19980 ) N ;
    - flop4 DFFHQNx1_ASAP7_75t_R + PLACED ( 20844 18360 ) N ;
    - flop5 DFFHQNx1_ASAP7_75t_R + PLACED ( 20844 19170 ) FS ;
    - flop6 DFFHQNx1_ASAP7_75t_R + PLACED ( 20844 18900 ) N ;
    - flop7 DFFHQNx1_ASAP7_75t_R + PLACED ( 20844 18630 ) FS ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20844 42 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20268 42 ) N ;
    - q[0] + NET q[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20460 42 ) N ;
    - q[1] + NET q[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20076 42 ) N ;
    - q[2] + NET q[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19980 42 ) N ;
    - q[3] + NET q[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20556 42 ) N ;
    - q[4] + NET q[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20172 42 ) N ;
    - q[5] + NET q[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20652 42 ) N ;
    - q[6] + NET q[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20748 42 ) N ;
    - q[7] + NET q[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20364 42 ) N ;
END PINS
NETS 50 ;
    - chain1 ( delay2 A ) ( delay1 Y ) + USE SIGNAL ;
    - chain10 ( delay11 A ) ( delay10 Y ) + USE SIGNAL ;
    - chain11 ( delay12 A ) ( delay11 Y ) + USE SIGNAL ;
    - chain12 ( delay13 A ) ( delay12 Y ) + USE SIGNAL ;
    - chain13 ( delay14 A ) ( delay13 Y ) + USE SIGNAL ;
    - chain14 ( delay15 A ) ( delay14 Y ) + USE SIGNAL ;
    - chain15 ( delay16 A ) ( delay15 Y ) + USE SIGNAL ;
    - chain16 ( delay17 A ) ( delay16 Y ) + USE SIGNAL ;
    - chain17 ( delay18 A ) ( delay17 Y ) + USE SIGNAL ;
    - chain18 ( delay19 A ) ( delay18 Y ) + USE SIGNAL ;
    - chain19 ( delay20 A ) ( delay19 Y ) + USE SIGNAL ;
    - chain2 ( delay3 A ) ( delay2 Y ) + USE SIGNAL ;
    - chain20 ( delay21 A ) ( delay20 Y ) + USE SIGNAL ;
    - chain21 ( delay22 A ) ( delay21 Y ) + USE SIGNAL ;
    - chain22 ( delay23 A ) ( delay22 Y ) + USE SIGNAL ;
    - chain23 ( delay24 A ) ( delay23 Y ) + USE SIGNAL ;
    - chain24 ( delay25 A ) ( delay24 Y ) + USE SIGNAL ;
    - chain25 ( delay26 A ) ( delay25 Y ) + USE SIGNAL ;
    - chain26 ( delay27 A ) ( delay26 Y ) + USE SIGNAL ;
    - chain27 ( delay28 A ) ( delay27 Y ) + USE SIGNAL ;
    - chain28 ( delay29 A ) ( delay28 Y ) + USE SIGNAL ;
    - chain29 ( delay30 A ) ( delay29 Y ) + USE SIGNAL ;
    - chain3 ( delay4 A ) ( delay3 Y ) + USE SIGNAL ;
    - chain30 ( delay31 A ) ( delay30 Y ) + USE SIGNAL ;
    - chain31 ( delay32 A ) ( delay31 Y ) + USE SIGNAL ;
    - chain32 ( delay33 A ) ( delay32 Y ) + USE SIGNAL ;
    - chain33 ( delay34 A ) ( delay33 Y ) + USE SIGNAL ;
    - chain34 ( delay35 A ) ( delay34 Y ) + USE SIGNAL ;
    - chain35 ( delay36 A ) ( delay35 Y ) + USE SIGNAL ;
    - chain36 ( delay37 A ) ( delay36 Y ) + USE SIGNAL ;
    - chain37 ( delay38 A ) ( delay37 Y ) + USE SIGNAL ;
    - chain38 ( delay39 A ) ( delay38 Y ) + USE SIGNAL ;
    - chain39 ( delay40 A ) ( delay39 Y ) + USE SIGNAL ;
    - chain4 ( delay5 A ) ( delay4 Y ) + USE SIGNAL ;
    - chain40 ( flop3 CLK ) ( flop2 CLK ) ( flop1 CLK ) ( flop0 CLK ) ( delay40 Y ) + USE SIGNAL ;
    - chain5 ( delay6 A ) ( delay5 Y ) + USE SIGNAL ;
    - chain6 ( delay7 A ) ( delay6 Y ) + USE SIGNAL ;
    - chain7 ( delay8 A ) ( delay7 Y ) + USE SIGNAL ;
    - chain8 ( delay9 A ) ( delay8 Y ) + USE SIGNAL ;
    - chain9 ( delay9 Y ) ( delay10 A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop7 CLK ) ( flop6 CLK ) ( flop5 CLK ) ( flop4 CLK ) ( delay1 A ) + USE SIGNAL ;
    - d ( PIN d ) ( flop7 D ) ( flop6 D ) ( flop5 D ) ( flop4 D ) ( flop3 D ) ( flop2 D )
      ( flop1 D ) ( flop0 D ) + USE SIGNAL ;
    - q[0] ( PIN q[0] ) ( flop0 QN ) + USE SIGNAL ;
    - q[1] ( PIN q[1] ) ( flop1 QN ) + USE SIGNAL ;
    - q[2] ( PIN q[2] ) ( flop2 QN ) + USE SIGNAL ;
    - q[3] ( PIN q[3] ) ( flop3 QN ) + USE SIGNAL ;
    - q[4] ( PIN q[4] ) ( flop4 QN ) + USE SIGNAL ;
    - q[5] ( PIN q[5] ) ( flop5 QN ) + USE SIGNAL ;
    - q[6] ( PIN q[6] ) ( flop6 QN ) + USE SIGNAL ;
    - q[7] ( PIN q[7] ) ( flop7 QN ) + USE SIGNAL ;
END NETS
END DESIGN
