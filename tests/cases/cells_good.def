VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtx_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 360720 90180 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 6600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 6600 BY 1 STEP 54 0 ;
COMPONENTS 30 ;
    - u_script_ram.u_macro fakeram_256x64 + FIXED ( 10000 20000 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2430 ) FS ;
    - FILLER_0_40 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4320 2160 ) N ;
    - FILLER_1_40 DECAPx2_ASAP7_75t_SL + SOURCE DIST + PLACED ( 4320 2430 ) FS ;
    - u_burst_encoder.crc_state_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 2430 2160 ) N ;
    - u_burst_encoder.crc_state_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 3402 2160 ) N ;
    - u_burst_encoder.crc_state_reg_2 SDFHx1_ASAP7_75t_R
      + PLACED ( 2430 2430 ) FS ;
    - u_burst_encoder.crc_state_reg_3 SDFHx1_ASAP7_75t_R + PLACED ( 3402 2430 ) FS ;
    - u_burst_encoder._0412_ XOR2x2_ASAP7_75t_SL + PLACED ( 4374 2160 ) N ;
    - u_burst_encoder._0413_ XOR2x2_ASAP7_75t_SL + PLACED ( 4644 2160 ) N ;
    - u_burst_encoder._0414_ XOR2x2_ASAP7_75t_SL + PLACED ( 4914 2160 ) N ;
    - u_burst_encoder._0415_ XOR2x2_ASAP7_75t_SL + PLACED ( 5184 2160 ) N ;
    - u_burst_encoder._0416_ AO32x1_ASAP7_75t_SL + PLACED ( 5454 2160 ) N ;
    - u_burst_encoder._0417_ AO32x1_ASAP7_75t_SL + PLACED ( 5724 2160 ) N ;
    - u_burst_encoder._0418_ OR3x1_ASAP7_75t_SL + PLACED ( 5994 2160 ) N ;
    - u_burst_encoder._0419_ INVx1_ASAP7_75t_SL + PLACED ( 6264 2160 ) N ;
    - u_burst_encoder._0420_ AO32x1_ASAP7_75t_R + PLACED ( 4374 2430 ) FS ;
    - u_burst_encoder._0421_ AO32x1_ASAP7_75t_R + PLACED ( 4644 2430 ) FS ;
    - u_burst_encoder._0422_ OA332x1_ASAP7_75t_R + PLACED ( 4914 2430 ) FS ;
    - u_burst_encoder._0423_ OA332x1_ASAP7_75t_R + PLACED ( 5184 2430 ) FS ;
    - u_burst_encoder._0424_ FAx1_ASAP7_75t_R + PLACED ( 5454 2430 ) FS ;
    - u_burst_encoder._0425_ INVx1_ASAP7_75t_R + PLACED ( 5724 2430 ) FS ;
    - u_burst_encoder._0426_ BUFx2_ASAP7_75t_R + PLACED ( 5994 2430 ) FS ;
    - u_burst_encoder._0427_ BUFx4_ASAP7_75t_R + PLACED ( 6264 2430 ) FS ;
    - u_burst_encoder._0428_ INVx1_ASAP7_75t_L + PLACED ( 6534 2160 ) N ;
    - u_burst_encoder._0429_ BUFx2_ASAP7_75t_L + PLACED ( 6804 2160 ) N ;
    - u_burst_encoder._0430_ AO32x1_ASAP7_75t_L + PLACED ( 6534 2430 ) FS ;
    - u_burst_encoder._0431_ OR3x1_ASAP7_75t_L + PLACED ( 6804 2430 ) FS ;
    - u_burst_encoder._0432_ XOR2x2_ASAP7_75t_L + PLACED ( 7074 2430 ) FS ;
END COMPONENTS
END DESIGN
