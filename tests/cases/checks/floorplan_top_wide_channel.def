# ----------------------------------------------------------------------------
# floorplan_top_wide_channel.def : small top with a 16 um centre channel
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN idr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 470000 ) ;
TRACKS X 116 DO 2999 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 5874 STEP 80 LAYER Pad ;
TRACKS X 116 DO 2999 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 5874 STEP 80 LAYER M9 ;
TRACKS X 116 DO 2999 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 5874 STEP 80 LAYER M8 ;
TRACKS X 16 DO 3750 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 7344 STEP 64 LAYER M7 ;
TRACKS X 60 DO 4999 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 7344 STEP 64 LAYER M6 ;
TRACKS X 12 DO 5000 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 9792 STEP 48 LAYER M5 ;
TRACKS X 45 DO 6666 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 9792 STEP 48 LAYER M4 ;
TRACKS X 9 DO 6667 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 13056 STEP 36 LAYER M3 ;
TRACKS X 9 DO 6667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 6667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 6667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 6667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 6667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 6667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 6667 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 1741 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 1741 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 1741 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 1741 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 1741 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 1740 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 1740 STEP 270 LAYER M2 ;
TRACKS X 9 DO 6667 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 13056 STEP 36 LAYER M1 ;
COMPONENTS 32 ;
    - own_0_reg SDFHx1_ASAP7_75t_R + FIXED ( 22000 20250 ) N ;
    - own_1_reg SDFHx1_ASAP7_75t_R + FIXED ( 22500 20250 ) N ;
    - own_2_reg SDFHx1_ASAP7_75t_R + FIXED ( 23000 20250 ) N ;
    - own_3_reg SDFHx1_ASAP7_75t_R + FIXED ( 23500 20250 ) N ;
    - own_4_reg SDFHx1_ASAP7_75t_R + FIXED ( 24000 20250 ) N ;
    - own_5_reg SDFHx1_ASAP7_75t_R + FIXED ( 24500 20250 ) N ;
    - own_6_reg SDFHx1_ASAP7_75t_R + FIXED ( 25000 20250 ) N ;
    - own_7_reg SDFHx1_ASAP7_75t_R + FIXED ( 25500 20250 ) N ;
    - u_ram0 fakeram_256x64 + FIXED ( 2000 60000 ) FN ;
    - u_ram1 fakeram_256x64 + FIXED ( 2000 102000 ) FN ;
    - u_ram10 fakeram_256x64 + FIXED ( 221280 144000 ) N ;
    - u_ram11 fakeram_256x64 + FIXED ( 221280 186000 ) N ;
    - u_ram12 fakeram_256x64 + FIXED ( 221280 228000 ) N ;
    - u_ram13 fakeram_256x64 + FIXED ( 221280 270000 ) N ;
    - u_ram14 fakeram_256x64 + FIXED ( 221280 312000 ) N ;
    - u_ram15 fakeram_256x64 + FIXED ( 221280 354000 ) N ;
    - u_ram2 fakeram_256x64 + FIXED ( 2000 144000 ) FN ;
    - u_ram3 fakeram_256x64 + FIXED ( 2000 186000 ) FN ;
    - u_ram4 fakeram_256x64 + FIXED ( 2000 228000 ) FN ;
    - u_ram5 fakeram_256x64 + FIXED ( 2000 270000 ) FN ;
    - u_ram6 fakeram_256x64 + FIXED ( 2000 312000 ) FN ;
    - u_ram7 fakeram_256x64 + FIXED ( 2000 354000 ) FN ;
    - u_ram8 fakeram_256x64 + FIXED ( 221280 60000 ) N ;
    - u_ram9 fakeram_256x64 + FIXED ( 221280 102000 ) N ;
    - u_tile0 idr_tile + FIXED ( 30000 360000 ) N ;
    - u_tile1 idr_tile + FIXED ( 30000 250000 ) N ;
    - u_tile2 idr_tile + FIXED ( 30000 140000 ) N ;
    - u_tile3 idr_tile + FIXED ( 30000 30000 ) N ;
    - u_tile4 idr_tile + FIXED ( 126000 30000 ) FN ;
    - u_tile5 idr_tile + FIXED ( 126000 140000 ) FN ;
    - u_tile6 idr_tile + FIXED ( 126000 250000 ) FN ;
    - u_tile7 idr_tile + FIXED ( 126000 360000 ) FN ;
END COMPONENTS
PINS 107 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19980 42 ) N ;
    - err_overflow[0] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 780 ) N ;
    - err_overflow[1] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 876 ) N ;
    - err_overflow[2] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 972 ) N ;
    - err_overflow[3] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 1068 ) N ;
    - err_overflow[4] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 1164 ) N ;
    - err_overflow[5] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 1260 ) N ;
    - err_overflow[6] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 1356 ) N ;
    - err_overflow[7] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 1452 ) N ;
    - fit0_valid + NET fit0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 399948 ) N ;
    - fit1_valid + NET fit1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 342348 ) N ;
    - fit2_valid + NET fit2_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 238764 ) N ;
    - fit3_valid + NET fit3_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 227148 ) N ;
    - fit4_valid + NET fit4_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 265548 ) N ;
    - fit5_valid + NET fit5_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 303948 ) N ;
    - fit6_valid + NET fit6_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 353388 ) N ;
    - fit7_valid + NET fit7_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 399852 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20076 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 359628 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 101484 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 360396 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 360012 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 250380 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 249996 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 249804 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 250188 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 139692 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 140076 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 140172 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 139980 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 100044 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 100140 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 100236 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 100332 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 100428 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 100524 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 100620 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 100716 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 100812 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 140268 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 140364 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 100908 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 139788 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 139884 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 250284 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 249900 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 249708 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 250092 ) N ;
    - scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 359820 ) N ;
    - scan_in[37] + NET scan_in[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 360204 ) N ;
    - scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 360300 ) N ;
    - scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 359916 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 101004 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 101100 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 101196 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 101292 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 101388 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 359724 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 360108 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 20748 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 360396 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 360012 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 249612 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 249996 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 249900 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 250092 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 139692 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 140076 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 140268 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 139884 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 20364 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 29676 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 30060 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 30252 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 29868 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 30156 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 29772 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 29964 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 30348 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 139788 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 140172 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 20268 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 140364 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 139980 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 249804 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 249708 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 250284 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 250188 ) N ;
    - scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 359916 ) N ;
    - scan_out[37] + NET scan_out[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 360108 ) N ;
    - scan_out[38] + NET scan_out[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 359820 ) N ;
    - scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 359724 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 20460 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 20172 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 20076 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 20652 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 20556 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 360300 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 360204 ) N ;
    - vtx0_slot + NET vtx0_slot + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 361164 ) N ;
    - vtx1_slot + NET vtx1_slot + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 251244 ) N ;
    - vtx2_slot + NET vtx2_slot + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 141228 ) N ;
    - vtx3_slot + NET vtx3_slot + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 31116 ) N ;
    - vtx4_slot + NET vtx4_slot + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 31212 ) N ;
    - vtx5_slot + NET vtx5_slot + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 141132 ) N ;
    - vtx6_slot + NET vtx6_slot + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 251148 ) N ;
    - vtx7_slot + NET vtx7_slot + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 361068 ) N ;
END PINS
NETS 100 ;
    - clk ( PIN clk ) ( u_tile7 clk ) ( u_tile6 clk ) ( u_tile5 clk ) ( u_tile4 clk ) ( u_tile3 clk ) ( u_tile2 clk )
      ( u_tile1 clk ) ( u_tile0 clk ) ( u_ram9 clk ) ( u_ram8 clk ) ( u_ram7 clk ) ( u_ram6 clk ) ( u_ram5 clk ) ( u_ram4 clk )
      ( u_ram3 clk ) ( u_ram2 clk ) ( u_ram15 clk ) ( u_ram14 clk ) ( u_ram13 clk ) ( u_ram12 clk ) ( u_ram11 clk ) ( u_ram10 clk )
      ( u_ram1 clk ) ( u_ram0 clk ) ( own_7_reg CLK ) ( own_6_reg CLK ) ( own_5_reg CLK ) ( own_4_reg CLK ) ( own_3_reg CLK ) ( own_2_reg CLK )
      ( own_1_reg CLK ) ( own_0_reg CLK ) + USE SIGNAL ;
    - fit0_valid ( PIN fit0_valid ) ( u_tile0 fd_valid ) ( u_ram8 ce_in ) ( u_ram0 ce_in ) ( own_0_reg D ) + USE SIGNAL ;
    - fit1_valid ( PIN fit1_valid ) ( u_tile1 fd_valid ) ( u_ram9 ce_in ) ( u_ram1 ce_in ) ( own_1_reg D ) + USE SIGNAL ;
    - fit2_valid ( PIN fit2_valid ) ( u_tile2 fd_valid ) ( u_ram2 ce_in ) ( u_ram10 ce_in ) ( own_2_reg D ) + USE SIGNAL ;
    - fit3_valid ( PIN fit3_valid ) ( u_tile3 fd_valid ) ( u_ram3 ce_in ) ( u_ram11 ce_in ) ( own_3_reg D ) + USE SIGNAL ;
    - fit4_valid ( PIN fit4_valid ) ( u_tile4 fd_valid ) ( u_ram4 ce_in ) ( u_ram12 ce_in ) ( own_4_reg D ) + USE SIGNAL ;
    - fit5_valid ( PIN fit5_valid ) ( u_tile5 fd_valid ) ( u_ram5 ce_in ) ( u_ram13 ce_in ) ( own_5_reg D ) + USE SIGNAL ;
    - fit6_valid ( PIN fit6_valid ) ( u_tile6 fd_valid ) ( u_ram6 ce_in ) ( u_ram14 ce_in ) ( own_6_reg D ) + USE SIGNAL ;
    - fit7_valid ( PIN fit7_valid ) ( u_tile7 fd_valid ) ( u_ram7 ce_in ) ( u_ram15 ce_in ) ( own_7_reg D ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_tile7 rst_n ) ( u_tile6 rst_n ) ( u_tile5 rst_n ) ( u_tile4 rst_n ) ( u_tile3 rst_n ) ( u_tile2 rst_n )
      ( u_tile1 rst_n ) ( u_tile0 rst_n ) ( u_ram9 we_in ) ( u_ram8 we_in ) ( u_ram7 we_in ) ( u_ram6 we_in ) ( u_ram5 we_in ) ( u_ram4 we_in )
      ( u_ram3 we_in ) ( u_ram2 we_in ) ( u_ram15 we_in ) ( u_ram14 we_in ) ( u_ram13 we_in ) ( u_ram12 we_in ) ( u_ram11 we_in ) ( u_ram10 we_in )
      ( u_ram1 we_in ) ( u_ram0 we_in ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_tile7 scan_en ) ( u_tile6 scan_en ) ( u_tile5 scan_en ) ( u_tile4 scan_en ) ( u_tile3 scan_en ) ( u_tile2 scan_en )
      ( u_tile1 scan_en ) ( u_tile0 scan_en ) ( own_7_reg SE ) ( own_6_reg SE ) ( own_5_reg SE ) ( own_4_reg SE ) ( own_3_reg SE ) ( own_2_reg SE )
      ( own_1_reg SE ) ( own_0_reg SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( own_0_reg SI ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_tile0 scan_in[2] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_tile0 scan_in[3] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_tile1 scan_in[0] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_tile1 scan_in[1] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_tile1 scan_in[2] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_tile1 scan_in[3] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_tile2 scan_in[0] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_tile2 scan_in[1] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_tile2 scan_in[2] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_tile2 scan_in[3] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( own_1_reg SI ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( u_tile3 scan_in[0] ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( u_tile3 scan_in[1] ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( u_tile3 scan_in[2] ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( u_tile3 scan_in[3] ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( u_tile4 scan_in[0] ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) ( u_tile4 scan_in[1] ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) ( u_tile4 scan_in[2] ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) ( u_tile4 scan_in[3] ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) ( u_tile5 scan_in[0] ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) ( u_tile5 scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( own_2_reg SI ) + USE SIGNAL ;
    - scan_in[30] ( PIN scan_in[30] ) ( u_tile5 scan_in[2] ) + USE SIGNAL ;
    - scan_in[31] ( PIN scan_in[31] ) ( u_tile5 scan_in[3] ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( u_tile6 scan_in[0] ) + USE SIGNAL ;
    - scan_in[33] ( PIN scan_in[33] ) ( u_tile6 scan_in[1] ) + USE SIGNAL ;
    - scan_in[34] ( PIN scan_in[34] ) ( u_tile6 scan_in[2] ) + USE SIGNAL ;
    - scan_in[35] ( PIN scan_in[35] ) ( u_tile6 scan_in[3] ) + USE SIGNAL ;
    - scan_in[36] ( PIN scan_in[36] ) ( u_tile7 scan_in[0] ) + USE SIGNAL ;
    - scan_in[37] ( PIN scan_in[37] ) ( u_tile7 scan_in[1] ) + USE SIGNAL ;
    - scan_in[38] ( PIN scan_in[38] ) ( u_tile7 scan_in[2] ) + USE SIGNAL ;
    - scan_in[39] ( PIN scan_in[39] ) ( u_tile7 scan_in[3] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( own_3_reg SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( own_4_reg SI ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( own_5_reg SI ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( own_6_reg SI ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( own_7_reg SI ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_tile0 scan_in[0] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_tile0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( own_0_reg QN ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_tile0 scan_out[2] ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_tile0 scan_out[3] ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_tile1 scan_out[0] ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_tile1 scan_out[1] ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_tile1 scan_out[2] ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_tile1 scan_out[3] ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( u_tile2 scan_out[0] ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( u_tile2 scan_out[1] ) + USE SIGNAL ;
    - scan_out[18] ( PIN scan_out[18] ) ( u_tile2 scan_out[2] ) + USE SIGNAL ;
    - scan_out[19] ( PIN scan_out[19] ) ( u_tile2 scan_out[3] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( own_1_reg QN ) + USE SIGNAL ;
    - scan_out[20] ( PIN scan_out[20] ) ( u_tile3 scan_out[0] ) + USE SIGNAL ;
    - scan_out[21] ( PIN scan_out[21] ) ( u_tile3 scan_out[1] ) + USE SIGNAL ;
    - scan_out[22] ( PIN scan_out[22] ) ( u_tile3 scan_out[2] ) + USE SIGNAL ;
    - scan_out[23] ( PIN scan_out[23] ) ( u_tile3 scan_out[3] ) + USE SIGNAL ;
    - scan_out[24] ( PIN scan_out[24] ) ( u_tile4 scan_out[0] ) + USE SIGNAL ;
    - scan_out[25] ( PIN scan_out[25] ) ( u_tile4 scan_out[1] ) + USE SIGNAL ;
    - scan_out[26] ( PIN scan_out[26] ) ( u_tile4 scan_out[2] ) + USE SIGNAL ;
    - scan_out[27] ( PIN scan_out[27] ) ( u_tile4 scan_out[3] ) + USE SIGNAL ;
    - scan_out[28] ( PIN scan_out[28] ) ( u_tile5 scan_out[0] ) + USE SIGNAL ;
    - scan_out[29] ( PIN scan_out[29] ) ( u_tile5 scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( own_2_reg QN ) + USE SIGNAL ;
    - scan_out[30] ( PIN scan_out[30] ) ( u_tile5 scan_out[2] ) + USE SIGNAL ;
    - scan_out[31] ( PIN scan_out[31] ) ( u_tile5 scan_out[3] ) + USE SIGNAL ;
    - scan_out[32] ( PIN scan_out[32] ) ( u_tile6 scan_out[0] ) + USE SIGNAL ;
    - scan_out[33] ( PIN scan_out[33] ) ( u_tile6 scan_out[1] ) + USE SIGNAL ;
    - scan_out[34] ( PIN scan_out[34] ) ( u_tile6 scan_out[2] ) + USE SIGNAL ;
    - scan_out[35] ( PIN scan_out[35] ) ( u_tile6 scan_out[3] ) + USE SIGNAL ;
    - scan_out[36] ( PIN scan_out[36] ) ( u_tile7 scan_out[0] ) + USE SIGNAL ;
    - scan_out[37] ( PIN scan_out[37] ) ( u_tile7 scan_out[1] ) + USE SIGNAL ;
    - scan_out[38] ( PIN scan_out[38] ) ( u_tile7 scan_out[2] ) + USE SIGNAL ;
    - scan_out[39] ( PIN scan_out[39] ) ( u_tile7 scan_out[3] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( own_3_reg QN ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( own_4_reg QN ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( own_5_reg QN ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( own_6_reg QN ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( own_7_reg QN ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_tile0 scan_out[0] ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_tile0 scan_out[1] ) + USE SIGNAL ;
    - vtx0_slot ( PIN vtx0_slot ) ( u_tile0 res_slot ) + USE SIGNAL ;
    - vtx1_slot ( PIN vtx1_slot ) ( u_tile1 res_slot ) + USE SIGNAL ;
    - vtx2_slot ( PIN vtx2_slot ) ( u_tile2 res_slot ) + USE SIGNAL ;
    - vtx3_slot ( PIN vtx3_slot ) ( u_tile3 res_slot ) + USE SIGNAL ;
    - vtx4_slot ( PIN vtx4_slot ) ( u_tile4 res_slot ) + USE SIGNAL ;
    - vtx5_slot ( PIN vtx5_slot ) ( u_tile5 res_slot ) + USE SIGNAL ;
    - vtx6_slot ( PIN vtx6_slot ) ( u_tile6 res_slot ) + USE SIGNAL ;
    - vtx7_slot ( PIN vtx7_slot ) ( u_tile7 res_slot ) + USE SIGNAL ;
    - zero_ ( PIN err_overflow[7] ) ( PIN err_overflow[6] ) ( PIN err_overflow[5] ) ( PIN err_overflow[4] ) ( PIN err_overflow[3] ) ( PIN err_overflow[2] ) ( PIN err_overflow[1] )
      ( PIN err_overflow[0] ) + USE GROUND ;
END NETS
END DESIGN
