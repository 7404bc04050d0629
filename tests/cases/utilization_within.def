VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_case_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 3780 ) ;

ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 100 BY 1 STEP 54 0 ;

COMPONENTS 39 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 540 540 ) N ;
- tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 540 810 ) FS ;
- tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
- tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 540 1350 ) FS ;
- tap_4 TAPCELL_ASAP7_75t_L + PLACED ( 540 1620 ) N ;
- tap_5 TAPCELL_ASAP7_75t_L + PLACED ( 540 1890 ) FS ;
- tap_6 TAPCELL_ASAP7_75t_L + PLACED ( 540 2160 ) N ;
- tap_7 TAPCELL_ASAP7_75t_L + PLACED ( 540 2430 ) FS ;
- tap_8 TAPCELL_ASAP7_75t_L + PLACED ( 540 2700 ) N ;
- tap_9 TAPCELL_ASAP7_75t_L + PLACED ( 540 2970 ) FS ;
- register_0_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 648 540 ) N ;
- register_0_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1728 540 ) N ;
- register_0_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 2808 540 ) N ;
- register_1_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 648 810 ) FS ;
- register_1_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1728 810 ) FS ;
- register_1_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 2808 810 ) FS ;
- register_2_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 648 1080 ) N ;
- register_2_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1728 1080 ) N ;
- register_2_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 2808 1080 ) N ;
- register_3_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 648 1350 ) FS ;
- register_3_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1728 1350 ) FS ;
- register_3_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 2808 1350 ) FS ;
- register_4_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 648 1620 ) N ;
- register_4_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1728 1620 ) N ;
- register_5_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 648 1890 ) FS ;
- register_5_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1728 1890 ) FS ;
- register_6_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 648 2160 ) N ;
- register_6_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1728 2160 ) N ;
- register_7_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 648 2430 ) FS ;
- register_7_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1728 2430 ) FS ;
- register_8_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 648 2700 ) N ;
- register_8_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1728 2700 ) N ;
- register_9_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 648 2970 ) FS ;
- register_9_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1728 2970 ) FS ;
- inverter_0 INVx1_ASAP7_75t_L + PLACED ( 2808 1620 ) N ;
- inverter_1 INVx1_ASAP7_75t_L + PLACED ( 2808 1890 ) FS ;
- inverter_2 INVx1_ASAP7_75t_L + PLACED ( 2808 2160 ) N ;
- inverter_3 INVx1_ASAP7_75t_L + PLACED ( 2808 2430 ) FS ;
- inverter_4 INVx1_ASAP7_75t_L + PLACED ( 2808 2700 ) N ;
END COMPONENTS

END DESIGN
