# written by tests/cases/floorplan/make_good.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oarlock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 274374 197370 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 5001 BY 1 STEP 54 0 ;
ROW ROW_714 asap7sc7p5t 2160 194940 N DO 5001 BY 1 STEP 54 0 ;
COMPONENTS 97 ;
    - u_bank\[0\].u_tile.u_buffer.u_array.u_macro fakeram7_64x256 + FIXED ( 17118 44730 ) FN ;
    - u_bank\[0\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 17118 2250 ) FN ;
    - u_bank\[0\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 42008 10650 ) FN ;
    - u_bank\[0\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 79372 49530 ) N ;
    - u_bank\[0\].u_tile.u_predictor.g_array\[1\].u_array.u_macro fakeram_256x64 + FIXED ( 79372 7050 ) N ;
    - u_bank\[1\].u_tile.u_buffer.u_array.u_macro fakeram7_64x256 + FIXED ( 153806 44730 ) N ;
    - u_bank\[1\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 178696 2250 ) N ;
    - u_bank\[1\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 153806 10650 ) N ;
    - u_bank\[1\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 108082 49530 ) FN ;
    - u_bank\[1\].u_tile.u_predictor.g_array\[1\].u_array.u_macro fakeram_256x64 + FIXED ( 108082 7050 ) FN ;
    - u_bank\[2\].u_tile.u_buffer.u_array.u_macro fakeram7_64x256 + FIXED ( 187056 44730 ) FN ;
    - u_bank\[2\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 187056 2250 ) FN ;
    - u_bank\[2\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 211946 10650 ) FN ;
    - u_bank\[2\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 249310 49530 ) N ;
    - u_bank\[2\].u_tile.u_predictor.g_array\[1\].u_array.u_macro fakeram_256x64 + FIXED ( 249310 7050 ) N ;
    - u_bank\[3\].u_tile.u_buffer.u_array.u_macro fakeram7_64x256 + FIXED ( 17118 105840 ) FN ;
    - u_bank\[3\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 17118 153120 ) FN ;
    - u_bank\[3\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 42008 153120 ) FN ;
    - u_bank\[3\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 79372 105840 ) N ;
    - u_bank\[3\].u_tile.u_predictor.g_array\[1\].u_array.u_macro fakeram_256x64 + FIXED ( 79372 148320 ) N ;
    - u_bank\[4\].u_tile.u_buffer.u_array.u_macro fakeram7_64x256 + FIXED ( 153806 105840 ) N ;
    - u_bank\[4\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 178696 153120 ) N ;
    - u_bank\[4\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 153806 153120 ) N ;
    - u_bank\[4\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 108082 105840 ) FN ;
    - u_bank\[4\].u_tile.u_predictor.g_array\[1\].u_array.u_macro fakeram_256x64 + FIXED ( 108082 148320 ) FN ;
    - u_chain_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 3024 5130 ) N ;
    - u_chain_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 4428 5130 ) N ;
    - u_chain_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 5832 5130 ) N ;
    - u_chain_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 7236 5130 ) N ;
    - u_chain_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 8640 5130 ) N ;
    - u_chain_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 10044 5130 ) N ;
    - u_chain_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 11448 5130 ) N ;
    - u_chain_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 12852 5130 ) N ;
    - u_chain_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 3024 5400 ) N ;
    - u_chain_4_1 SDFHx1_ASAP7_75t_R + PLACED ( 4428 5400 ) N ;
    - u_chain_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 5832 5400 ) N ;
    - u_chain_5_1 SDFHx1_ASAP7_75t_R + PLACED ( 7236 5400 ) N ;
    - u_chain_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 8640 5400 ) N ;
    - u_chain_6_1 SDFHx1_ASAP7_75t_R + PLACED ( 10044 5400 ) N ;
    - u_chain_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 11448 5400 ) N ;
    - u_chain_7_1 SDFHx1_ASAP7_75t_R + PLACED ( 12852 5400 ) N ;
    - u_chain_8_0 SDFHx1_ASAP7_75t_R + PLACED ( 3024 5670 ) N ;
    - u_chain_8_1 SDFHx1_ASAP7_75t_R + PLACED ( 4428 5670 ) N ;
    - u_chain_9_0 SDFHx1_ASAP7_75t_R + PLACED ( 5832 5670 ) N ;
    - u_chain_9_1 SDFHx1_ASAP7_75t_R + PLACED ( 7236 5670 ) N ;
    - u_chain_10_0 SDFHx1_ASAP7_75t_R + PLACED ( 8640 5670 ) N ;
    - u_chain_10_1 SDFHx1_ASAP7_75t_R + PLACED ( 10044 5670 ) N ;
    - u_chain_11_0 SDFHx1_ASAP7_75t_R + PLACED ( 11448 5670 ) N ;
    - u_chain_11_1 SDFHx1_ASAP7_75t_R + PLACED ( 12852 5670 ) N ;
    - u_chain_12_0 SDFHx1_ASAP7_75t_R + PLACED ( 3024 5940 ) N ;
    - u_chain_12_1 SDFHx1_ASAP7_75t_R + PLACED ( 4428 5940 ) N ;
    - u_chain_13_0 SDFHx1_ASAP7_75t_R + PLACED ( 5832 5940 ) N ;
    - u_chain_13_1 SDFHx1_ASAP7_75t_R + PLACED ( 7236 5940 ) N ;
    - u_chain_14_0 SDFHx1_ASAP7_75t_R + PLACED ( 8640 5940 ) N ;
    - u_chain_14_1 SDFHx1_ASAP7_75t_R + PLACED ( 10044 5940 ) N ;
    - u_chain_15_0 SDFHx1_ASAP7_75t_R + PLACED ( 11448 5940 ) N ;
    - u_chain_15_1 SDFHx1_ASAP7_75t_R + PLACED ( 12852 5940 ) N ;
    - u_chain_16_0 SDFHx1_ASAP7_75t_R + PLACED ( 3024 6210 ) N ;
    - u_chain_16_1 SDFHx1_ASAP7_75t_R + PLACED ( 4428 6210 ) N ;
    - u_chain_17_0 SDFHx1_ASAP7_75t_R + PLACED ( 5832 6210 ) N ;
    - u_chain_17_1 SDFHx1_ASAP7_75t_R + PLACED ( 7236 6210 ) N ;
    - u_chain_18_0 SDFHx1_ASAP7_75t_R + PLACED ( 8640 6210 ) N ;
    - u_chain_18_1 SDFHx1_ASAP7_75t_R + PLACED ( 10044 6210 ) N ;
    - u_chain_19_0 SDFHx1_ASAP7_75t_R + PLACED ( 11448 6210 ) N ;
    - u_chain_19_1 SDFHx1_ASAP7_75t_R + PLACED ( 12852 6210 ) N ;
    - u_chain_20_0 SDFHx1_ASAP7_75t_R + PLACED ( 3024 6480 ) N ;
    - u_chain_20_1 SDFHx1_ASAP7_75t_R + PLACED ( 4428 6480 ) N ;
    - u_chain_21_0 SDFHx1_ASAP7_75t_R + PLACED ( 5832 6480 ) N ;
    - u_chain_21_1 SDFHx1_ASAP7_75t_R + PLACED ( 7236 6480 ) N ;
    - u_chain_22_0 SDFHx1_ASAP7_75t_R + PLACED ( 8640 6480 ) N ;
    - u_chain_22_1 SDFHx1_ASAP7_75t_R + PLACED ( 10044 6480 ) N ;
    - u_chain_23_0 SDFHx1_ASAP7_75t_R + PLACED ( 11448 6480 ) N ;
    - u_chain_23_1 SDFHx1_ASAP7_75t_R + PLACED ( 12852 6480 ) N ;
    - u_chain_24_0 SDFHx1_ASAP7_75t_R + PLACED ( 3024 6750 ) N ;
    - u_chain_24_1 SDFHx1_ASAP7_75t_R + PLACED ( 4428 6750 ) N ;
    - u_chain_25_0 SDFHx1_ASAP7_75t_R + PLACED ( 5832 6750 ) N ;
    - u_chain_25_1 SDFHx1_ASAP7_75t_R + PLACED ( 7236 6750 ) N ;
    - u_chain_26_0 SDFHx1_ASAP7_75t_R + PLACED ( 8640 6750 ) N ;
    - u_chain_26_1 SDFHx1_ASAP7_75t_R + PLACED ( 10044 6750 ) N ;
    - u_chain_27_0 SDFHx1_ASAP7_75t_R + PLACED ( 11448 6750 ) N ;
    - u_chain_27_1 SDFHx1_ASAP7_75t_R + PLACED ( 12852 6750 ) N ;
    - u_chain_28_0 SDFHx1_ASAP7_75t_R + PLACED ( 3024 7020 ) N ;
    - u_chain_28_1 SDFHx1_ASAP7_75t_R + PLACED ( 4428 7020 ) N ;
    - u_chain_29_0 SDFHx1_ASAP7_75t_R + PLACED ( 5832 7020 ) N ;
    - u_chain_29_1 SDFHx1_ASAP7_75t_R + PLACED ( 7236 7020 ) N ;
    - u_chain_30_0 SDFHx1_ASAP7_75t_R + PLACED ( 8640 7020 ) N ;
    - u_chain_30_1 SDFHx1_ASAP7_75t_R + PLACED ( 10044 7020 ) N ;
    - u_chain_31_0 SDFHx1_ASAP7_75t_R + PLACED ( 11448 7020 ) N ;
    - u_chain_31_1 SDFHx1_ASAP7_75t_R + PLACED ( 12852 7020 ) N ;
    - u_area_0 AREA_FILL_14310_187110 + PLACED ( 2160 8100 ) N ;
    - u_area_1 AREA_FILL_255096_12690 + PLACED ( 17118 92340 ) N ;
    - u_area_2 AREA_FILL_17766_87750 + PLACED ( 55998 2970 ) N ;
    - u_area_3 AREA_FILL_17766_87750 + PLACED ( 130410 2970 ) N ;
    - u_area_4 AREA_FILL_17766_87750 + PLACED ( 225936 2970 ) N ;
    - u_area_5 AREA_FILL_17766_87750 + PLACED ( 55998 106650 ) N ;
    - u_area_6 AREA_FILL_17766_87750 + PLACED ( 130410 106650 ) N ;
    - u_area_7 AREA_FILL_4374_184680 + PLACED ( 267840 2970 ) N ;
END COMPONENTS
PINS 75 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 3180 ) N ;
    - ctrl_clk + NET ctrl_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 3660 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 4140 ) N ;
    - ctrl_rst_n + NET ctrl_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 4620 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 5100 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 5580 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 6060 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 6540 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 7020 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 7500 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 7980 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 8460 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 8940 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 9420 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 9900 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 10380 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 10860 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 11340 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 11820 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 12300 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 12780 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 13260 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 13740 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 14220 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 14700 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 15180 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 15660 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 16140 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 16620 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 17100 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 17580 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 18060 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 18540 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 19020 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 19500 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 19980 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 20460 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 20940 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 21420 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 21900 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 22380 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 22860 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 23340 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 23820 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 24300 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 24780 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 25260 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 25740 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 26220 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 26700 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 27180 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 27660 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 28140 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 28620 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 29100 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 29580 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 30060 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 30540 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 31020 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 31500 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 31980 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 32460 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 32940 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 33420 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 33900 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 34380 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 34860 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 35340 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 35820 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 36300 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 36780 ) N ;
    - vrd_valid + NET vrd_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 97260 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 97740 ) N ;
    - lin_valid + NET lin_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 102087 42 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 227043 197328 ) N ;
END PINS
BLOCKAGES 25 ;
    - PLACEMENT + SOFT RECT ( 50368 44730 ) ( 55368 91530 ) ;
    - PLACEMENT + SOFT RECT ( 25478 2250 ) ( 30478 44250 ) ;
    - PLACEMENT + SOFT RECT ( 50368 10650 ) ( 55368 44250 ) ;
    - PLACEMENT + SOFT RECT ( 74372 49530 ) ( 79372 91530 ) ;
    - PLACEMENT + SOFT RECT ( 74372 7050 ) ( 79372 49050 ) ;
    - PLACEMENT + SOFT RECT ( 148806 44730 ) ( 153806 91530 ) ;
    - PLACEMENT + SOFT RECT ( 173696 2250 ) ( 178696 44250 ) ;
    - PLACEMENT + SOFT RECT ( 148806 10650 ) ( 153806 44250 ) ;
    - PLACEMENT + SOFT RECT ( 124802 49530 ) ( 129802 91530 ) ;
    - PLACEMENT + SOFT RECT ( 124802 7050 ) ( 129802 49050 ) ;
    - PLACEMENT + SOFT RECT ( 220306 44730 ) ( 225306 91530 ) ;
    - PLACEMENT + SOFT RECT ( 195416 2250 ) ( 200416 44250 ) ;
    - PLACEMENT + SOFT RECT ( 220306 10650 ) ( 225306 44250 ) ;
    - PLACEMENT + SOFT RECT ( 244310 49530 ) ( 249310 91530 ) ;
    - PLACEMENT + SOFT RECT ( 244310 7050 ) ( 249310 49050 ) ;
    - PLACEMENT + SOFT RECT ( 50368 105840 ) ( 55368 152640 ) ;
    - PLACEMENT + SOFT RECT ( 25478 153120 ) ( 30478 195120 ) ;
    - PLACEMENT + SOFT RECT ( 50368 153120 ) ( 55368 186720 ) ;
    - PLACEMENT + SOFT RECT ( 74372 105840 ) ( 79372 147840 ) ;
    - PLACEMENT + SOFT RECT ( 74372 148320 ) ( 79372 190320 ) ;
    - PLACEMENT + SOFT RECT ( 148806 105840 ) ( 153806 152640 ) ;
    - PLACEMENT + SOFT RECT ( 173696 153120 ) ( 178696 195120 ) ;
    - PLACEMENT + SOFT RECT ( 148806 153120 ) ( 153806 186720 ) ;
    - PLACEMENT + SOFT RECT ( 124802 105840 ) ( 129802 147840 ) ;
    - PLACEMENT + SOFT RECT ( 124802 148320 ) ( 129802 190320 ) ;
END BLOCKAGES
NETS 98 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain_0_0 SI ) + USE SIGNAL ;
    - chain_0_link ( u_chain_0_0 QN ) ( u_chain_0_1 SI ) + USE SIGNAL + ROUTED M2 ( 3624 5265 ) RECT ( -9 -9 9 9 ) NEW M2 ( 3624 5265 ) ( 5028 * ) VIA23 NEW M3 ( 5028 5265 ) ( * 5535 ) NEW M3 ( 5028 5535 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_chain_0_1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain_1_0 SI ) + USE SIGNAL ;
    - chain_1_link ( u_chain_1_0 QN ) ( u_chain_1_1 SI ) + USE SIGNAL + ROUTED M2 ( 6432 5265 ) RECT ( -9 -9 9 9 ) NEW M2 ( 6432 5265 ) ( 7836 * ) VIA23 NEW M3 ( 7836 5265 ) ( * 5535 ) NEW M3 ( 7836 5535 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_chain_1_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain_2_0 SI ) + USE SIGNAL ;
    - chain_2_link ( u_chain_2_0 QN ) ( u_chain_2_1 SI ) + USE SIGNAL + ROUTED M2 ( 9240 5265 ) RECT ( -9 -9 9 9 ) NEW M2 ( 9240 5265 ) ( 10644 * ) VIA23 NEW M3 ( 10644 5265 ) ( * 5535 ) NEW M3 ( 10644 5535 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_chain_2_1 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain_3_0 SI ) + USE SIGNAL ;
    - chain_3_link ( u_chain_3_0 QN ) ( u_chain_3_1 SI ) + USE SIGNAL + ROUTED M2 ( 12048 5265 ) RECT ( -9 -9 9 9 ) NEW M2 ( 12048 5265 ) ( 13452 * ) VIA23 NEW M3 ( 13452 5265 ) ( * 5535 ) NEW M3 ( 13452 5535 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_chain_3_1 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain_4_0 SI ) + USE SIGNAL ;
    - chain_4_link ( u_chain_4_0 QN ) ( u_chain_4_1 SI ) + USE SIGNAL + ROUTED M2 ( 3624 5535 ) RECT ( -9 -9 9 9 ) NEW M2 ( 3624 5535 ) ( 5028 * ) VIA23 NEW M3 ( 5028 5535 ) ( * 5805 ) NEW M3 ( 5028 5805 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_chain_4_1 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain_5_0 SI ) + USE SIGNAL ;
    - chain_5_link ( u_chain_5_0 QN ) ( u_chain_5_1 SI ) + USE SIGNAL + ROUTED M2 ( 6432 5535 ) RECT ( -9 -9 9 9 ) NEW M2 ( 6432 5535 ) ( 7836 * ) VIA23 NEW M3 ( 7836 5535 ) ( * 5805 ) NEW M3 ( 7836 5805 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_chain_5_1 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain_6_0 SI ) + USE SIGNAL ;
    - chain_6_link ( u_chain_6_0 QN ) ( u_chain_6_1 SI ) + USE SIGNAL + ROUTED M2 ( 9240 5535 ) RECT ( -9 -9 9 9 ) NEW M2 ( 9240 5535 ) ( 10644 * ) VIA23 NEW M3 ( 10644 5535 ) ( * 5805 ) NEW M3 ( 10644 5805 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_chain_6_1 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain_7_0 SI ) + USE SIGNAL ;
    - chain_7_link ( u_chain_7_0 QN ) ( u_chain_7_1 SI ) + USE SIGNAL + ROUTED M2 ( 12048 5535 ) RECT ( -9 -9 9 9 ) NEW M2 ( 12048 5535 ) ( 13452 * ) VIA23 NEW M3 ( 13452 5535 ) ( * 5805 ) NEW M3 ( 13452 5805 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_chain_7_1 QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_chain_8_0 SI ) + USE SIGNAL ;
    - chain_8_link ( u_chain_8_0 QN ) ( u_chain_8_1 SI ) + USE SIGNAL + ROUTED M2 ( 3624 5805 ) RECT ( -9 -9 9 9 ) NEW M2 ( 3624 5805 ) ( 5028 * ) VIA23 NEW M3 ( 5028 5805 ) ( * 6075 ) NEW M3 ( 5028 6075 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_chain_8_1 QN ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_chain_9_0 SI ) + USE SIGNAL ;
    - chain_9_link ( u_chain_9_0 QN ) ( u_chain_9_1 SI ) + USE SIGNAL + ROUTED M2 ( 6432 5805 ) RECT ( -9 -9 9 9 ) NEW M2 ( 6432 5805 ) ( 7836 * ) VIA23 NEW M3 ( 7836 5805 ) ( * 6075 ) NEW M3 ( 7836 6075 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_chain_9_1 QN ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_chain_10_0 SI ) + USE SIGNAL ;
    - chain_10_link ( u_chain_10_0 QN ) ( u_chain_10_1 SI ) + USE SIGNAL + ROUTED M2 ( 9240 5805 ) RECT ( -9 -9 9 9 ) NEW M2 ( 9240 5805 ) ( 10644 * ) VIA23 NEW M3 ( 10644 5805 ) ( * 6075 ) NEW M3 ( 10644 6075 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_chain_10_1 QN ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_chain_11_0 SI ) + USE SIGNAL ;
    - chain_11_link ( u_chain_11_0 QN ) ( u_chain_11_1 SI ) + USE SIGNAL + ROUTED M2 ( 12048 5805 ) RECT ( -9 -9 9 9 ) NEW M2 ( 12048 5805 ) ( 13452 * ) VIA23 NEW M3 ( 13452 5805 ) ( * 6075 ) NEW M3 ( 13452 6075 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_chain_11_1 QN ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_chain_12_0 SI ) + USE SIGNAL ;
    - chain_12_link ( u_chain_12_0 QN ) ( u_chain_12_1 SI ) + USE SIGNAL + ROUTED M2 ( 3624 6075 ) RECT ( -9 -9 9 9 ) NEW M2 ( 3624 6075 ) ( 5028 * ) VIA23 NEW M3 ( 5028 6075 ) ( * 6345 ) NEW M3 ( 5028 6345 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_chain_12_1 QN ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_chain_13_0 SI ) + USE SIGNAL ;
    - chain_13_link ( u_chain_13_0 QN ) ( u_chain_13_1 SI ) + USE SIGNAL + ROUTED M2 ( 6432 6075 ) RECT ( -9 -9 9 9 ) NEW M2 ( 6432 6075 ) ( 7836 * ) VIA23 NEW M3 ( 7836 6075 ) ( * 6345 ) NEW M3 ( 7836 6345 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_chain_13_1 QN ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_chain_14_0 SI ) + USE SIGNAL ;
    - chain_14_link ( u_chain_14_0 QN ) ( u_chain_14_1 SI ) + USE SIGNAL + ROUTED M2 ( 9240 6075 ) RECT ( -9 -9 9 9 ) NEW M2 ( 9240 6075 ) ( 10644 * ) VIA23 NEW M3 ( 10644 6075 ) ( * 6345 ) NEW M3 ( 10644 6345 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_chain_14_1 QN ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_chain_15_0 SI ) + USE SIGNAL ;
    - chain_15_link ( u_chain_15_0 QN ) ( u_chain_15_1 SI ) + USE SIGNAL + ROUTED M2 ( 12048 6075 ) RECT ( -9 -9 9 9 ) NEW M2 ( 12048 6075 ) ( 13452 * ) VIA23 NEW M3 ( 13452 6075 ) ( * 6345 ) NEW M3 ( 13452 6345 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_chain_15_1 QN ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_chain_16_0 SI ) + USE SIGNAL ;
    - chain_16_link ( u_chain_16_0 QN ) ( u_chain_16_1 SI ) + USE SIGNAL + ROUTED M2 ( 3624 6345 ) RECT ( -9 -9 9 9 ) NEW M2 ( 3624 6345 ) ( 5028 * ) VIA23 NEW M3 ( 5028 6345 ) ( * 6615 ) NEW M3 ( 5028 6615 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[16] ( PIN scan_out[16] ) ( u_chain_16_1 QN ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_chain_17_0 SI ) + USE SIGNAL ;
    - chain_17_link ( u_chain_17_0 QN ) ( u_chain_17_1 SI ) + USE SIGNAL + ROUTED M2 ( 6432 6345 ) RECT ( -9 -9 9 9 ) NEW M2 ( 6432 6345 ) ( 7836 * ) VIA23 NEW M3 ( 7836 6345 ) ( * 6615 ) NEW M3 ( 7836 6615 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[17] ( PIN scan_out[17] ) ( u_chain_17_1 QN ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_chain_18_0 SI ) + USE SIGNAL ;
    - chain_18_link ( u_chain_18_0 QN ) ( u_chain_18_1 SI ) + USE SIGNAL + ROUTED M2 ( 9240 6345 ) RECT ( -9 -9 9 9 ) NEW M2 ( 9240 6345 ) ( 10644 * ) VIA23 NEW M3 ( 10644 6345 ) ( * 6615 ) NEW M3 ( 10644 6615 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[18] ( PIN scan_out[18] ) ( u_chain_18_1 QN ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_chain_19_0 SI ) + USE SIGNAL ;
    - chain_19_link ( u_chain_19_0 QN ) ( u_chain_19_1 SI ) + USE SIGNAL + ROUTED M2 ( 12048 6345 ) RECT ( -9 -9 9 9 ) NEW M2 ( 12048 6345 ) ( 13452 * ) VIA23 NEW M3 ( 13452 6345 ) ( * 6615 ) NEW M3 ( 13452 6615 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[19] ( PIN scan_out[19] ) ( u_chain_19_1 QN ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( u_chain_20_0 SI ) + USE SIGNAL ;
    - chain_20_link ( u_chain_20_0 QN ) ( u_chain_20_1 SI ) + USE SIGNAL + ROUTED M2 ( 3624 6615 ) RECT ( -9 -9 9 9 ) NEW M2 ( 3624 6615 ) ( 5028 * ) VIA23 NEW M3 ( 5028 6615 ) ( * 6885 ) NEW M3 ( 5028 6885 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[20] ( PIN scan_out[20] ) ( u_chain_20_1 QN ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( u_chain_21_0 SI ) + USE SIGNAL ;
    - chain_21_link ( u_chain_21_0 QN ) ( u_chain_21_1 SI ) + USE SIGNAL + ROUTED M2 ( 6432 6615 ) RECT ( -9 -9 9 9 ) NEW M2 ( 6432 6615 ) ( 7836 * ) VIA23 NEW M3 ( 7836 6615 ) ( * 6885 ) NEW M3 ( 7836 6885 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[21] ( PIN scan_out[21] ) ( u_chain_21_1 QN ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( u_chain_22_0 SI ) + USE SIGNAL ;
    - chain_22_link ( u_chain_22_0 QN ) ( u_chain_22_1 SI ) + USE SIGNAL + ROUTED M2 ( 9240 6615 ) RECT ( -9 -9 9 9 ) NEW M2 ( 9240 6615 ) ( 10644 * ) VIA23 NEW M3 ( 10644 6615 ) ( * 6885 ) NEW M3 ( 10644 6885 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[22] ( PIN scan_out[22] ) ( u_chain_22_1 QN ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( u_chain_23_0 SI ) + USE SIGNAL ;
    - chain_23_link ( u_chain_23_0 QN ) ( u_chain_23_1 SI ) + USE SIGNAL + ROUTED M2 ( 12048 6615 ) RECT ( -9 -9 9 9 ) NEW M2 ( 12048 6615 ) ( 13452 * ) VIA23 NEW M3 ( 13452 6615 ) ( * 6885 ) NEW M3 ( 13452 6885 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[23] ( PIN scan_out[23] ) ( u_chain_23_1 QN ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( u_chain_24_0 SI ) + USE SIGNAL ;
    - chain_24_link ( u_chain_24_0 QN ) ( u_chain_24_1 SI ) + USE SIGNAL + ROUTED M2 ( 3624 6885 ) RECT ( -9 -9 9 9 ) NEW M2 ( 3624 6885 ) ( 5028 * ) VIA23 NEW M3 ( 5028 6885 ) ( * 7155 ) NEW M3 ( 5028 7155 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[24] ( PIN scan_out[24] ) ( u_chain_24_1 QN ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) ( u_chain_25_0 SI ) + USE SIGNAL ;
    - chain_25_link ( u_chain_25_0 QN ) ( u_chain_25_1 SI ) + USE SIGNAL + ROUTED M2 ( 6432 6885 ) RECT ( -9 -9 9 9 ) NEW M2 ( 6432 6885 ) ( 7836 * ) VIA23 NEW M3 ( 7836 6885 ) ( * 7155 ) NEW M3 ( 7836 7155 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[25] ( PIN scan_out[25] ) ( u_chain_25_1 QN ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) ( u_chain_26_0 SI ) + USE SIGNAL ;
    - chain_26_link ( u_chain_26_0 QN ) ( u_chain_26_1 SI ) + USE SIGNAL + ROUTED M2 ( 9240 6885 ) RECT ( -9 -9 9 9 ) NEW M2 ( 9240 6885 ) ( 10644 * ) VIA23 NEW M3 ( 10644 6885 ) ( * 7155 ) NEW M3 ( 10644 7155 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[26] ( PIN scan_out[26] ) ( u_chain_26_1 QN ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) ( u_chain_27_0 SI ) + USE SIGNAL ;
    - chain_27_link ( u_chain_27_0 QN ) ( u_chain_27_1 SI ) + USE SIGNAL + ROUTED M2 ( 12048 6885 ) RECT ( -9 -9 9 9 ) NEW M2 ( 12048 6885 ) ( 13452 * ) VIA23 NEW M3 ( 13452 6885 ) ( * 7155 ) NEW M3 ( 13452 7155 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[27] ( PIN scan_out[27] ) ( u_chain_27_1 QN ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) ( u_chain_28_0 SI ) + USE SIGNAL ;
    - chain_28_link ( u_chain_28_0 QN ) ( u_chain_28_1 SI ) + USE SIGNAL + ROUTED M2 ( 3624 7155 ) RECT ( -9 -9 9 9 ) NEW M2 ( 3624 7155 ) ( 5028 * ) VIA23 NEW M3 ( 5028 7155 ) ( * 7425 ) NEW M3 ( 5028 7425 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[28] ( PIN scan_out[28] ) ( u_chain_28_1 QN ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) ( u_chain_29_0 SI ) + USE SIGNAL ;
    - chain_29_link ( u_chain_29_0 QN ) ( u_chain_29_1 SI ) + USE SIGNAL + ROUTED M2 ( 6432 7155 ) RECT ( -9 -9 9 9 ) NEW M2 ( 6432 7155 ) ( 7836 * ) VIA23 NEW M3 ( 7836 7155 ) ( * 7425 ) NEW M3 ( 7836 7425 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[29] ( PIN scan_out[29] ) ( u_chain_29_1 QN ) + USE SIGNAL ;
    - scan_in[30] ( PIN scan_in[30] ) ( u_chain_30_0 SI ) + USE SIGNAL ;
    - chain_30_link ( u_chain_30_0 QN ) ( u_chain_30_1 SI ) + USE SIGNAL + ROUTED M2 ( 9240 7155 ) RECT ( -9 -9 9 9 ) NEW M2 ( 9240 7155 ) ( 10644 * ) VIA23 NEW M3 ( 10644 7155 ) ( * 7425 ) NEW M3 ( 10644 7425 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[30] ( PIN scan_out[30] ) ( u_chain_30_1 QN ) + USE SIGNAL ;
    - scan_in[31] ( PIN scan_in[31] ) ( u_chain_31_0 SI ) + USE SIGNAL ;
    - chain_31_link ( u_chain_31_0 QN ) ( u_chain_31_1 SI ) + USE SIGNAL + ROUTED M2 ( 12048 7155 ) RECT ( -9 -9 9 9 ) NEW M2 ( 12048 7155 ) ( 13452 * ) VIA23 NEW M3 ( 13452 7155 ) ( * 7425 ) NEW M3 ( 13452 7425 ) RECT ( -9 -9 9 9 ) ;
    - scan_out[31] ( PIN scan_out[31] ) ( u_chain_31_1 QN ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_chain_0_0 CLK ) ( u_chain_0_1 CLK ) ( u_chain_1_0 CLK ) ( u_chain_1_1 CLK ) ( u_chain_2_0 CLK ) ( u_chain_2_1 CLK ) ( u_chain_3_0 CLK ) ( u_chain_3_1 CLK ) ( u_chain_4_0 CLK ) ( u_chain_4_1 CLK ) ( u_chain_5_0 CLK ) ( u_chain_5_1 CLK ) ( u_chain_6_0 CLK ) ( u_chain_6_1 CLK ) ( u_chain_7_0 CLK ) ( u_chain_7_1 CLK ) ( u_chain_8_0 CLK ) ( u_chain_8_1 CLK ) ( u_chain_9_0 CLK ) ( u_chain_9_1 CLK ) ( u_chain_10_0 CLK ) ( u_chain_10_1 CLK ) ( u_chain_11_0 CLK ) ( u_chain_11_1 CLK ) ( u_chain_12_0 CLK ) ( u_chain_12_1 CLK ) ( u_chain_13_0 CLK ) ( u_chain_13_1 CLK ) ( u_chain_14_0 CLK ) ( u_chain_14_1 CLK ) ( u_chain_15_0 CLK ) ( u_chain_15_1 CLK ) ( u_chain_16_0 CLK ) ( u_chain_16_1 CLK ) ( u_chain_17_0 CLK ) ( u_chain_17_1 CLK ) ( u_chain_18_0 CLK ) ( u_chain_18_1 CLK ) ( u_chain_19_0 CLK ) ( u_chain_19_1 CLK ) ( u_chain_20_0 CLK ) ( u_chain_20_1 CLK ) ( u_chain_21_0 CLK ) ( u_chain_21_1 CLK ) ( u_chain_22_0 CLK ) ( u_chain_22_1 CLK ) ( u_chain_23_0 CLK ) ( u_chain_23_1 CLK ) ( u_chain_24_0 CLK ) ( u_chain_24_1 CLK ) ( u_chain_25_0 CLK ) ( u_chain_25_1 CLK ) ( u_chain_26_0 CLK ) ( u_chain_26_1 CLK ) ( u_chain_27_0 CLK ) ( u_chain_27_1 CLK ) ( u_chain_28_0 CLK ) ( u_chain_28_1 CLK ) ( u_chain_29_0 CLK ) ( u_chain_29_1 CLK ) ( u_chain_30_0 CLK ) ( u_chain_30_1 CLK ) ( u_chain_31_0 CLK ) ( u_chain_31_1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_chain_0_0 SE ) ( u_chain_0_1 SE ) ( u_chain_1_0 SE ) ( u_chain_1_1 SE ) ( u_chain_2_0 SE ) ( u_chain_2_1 SE ) ( u_chain_3_0 SE ) ( u_chain_3_1 SE ) ( u_chain_4_0 SE ) ( u_chain_4_1 SE ) ( u_chain_5_0 SE ) ( u_chain_5_1 SE ) ( u_chain_6_0 SE ) ( u_chain_6_1 SE ) ( u_chain_7_0 SE ) ( u_chain_7_1 SE ) ( u_chain_8_0 SE ) ( u_chain_8_1 SE ) ( u_chain_9_0 SE ) ( u_chain_9_1 SE ) ( u_chain_10_0 SE ) ( u_chain_10_1 SE ) ( u_chain_11_0 SE ) ( u_chain_11_1 SE ) ( u_chain_12_0 SE ) ( u_chain_12_1 SE ) ( u_chain_13_0 SE ) ( u_chain_13_1 SE ) ( u_chain_14_0 SE ) ( u_chain_14_1 SE ) ( u_chain_15_0 SE ) ( u_chain_15_1 SE ) ( u_chain_16_0 SE ) ( u_chain_16_1 SE ) ( u_chain_17_0 SE ) ( u_chain_17_1 SE ) ( u_chain_18_0 SE ) ( u_chain_18_1 SE ) ( u_chain_19_0 SE ) ( u_chain_19_1 SE ) ( u_chain_20_0 SE ) ( u_chain_20_1 SE ) ( u_chain_21_0 SE ) ( u_chain_21_1 SE ) ( u_chain_22_0 SE ) ( u_chain_22_1 SE ) ( u_chain_23_0 SE ) ( u_chain_23_1 SE ) ( u_chain_24_0 SE ) ( u_chain_24_1 SE ) ( u_chain_25_0 SE ) ( u_chain_25_1 SE ) ( u_chain_26_0 SE ) ( u_chain_26_1 SE ) ( u_chain_27_0 SE ) ( u_chain_27_1 SE ) ( u_chain_28_0 SE ) ( u_chain_28_1 SE ) ( u_chain_29_0 SE ) ( u_chain_29_1 SE ) ( u_chain_30_0 SE ) ( u_chain_30_1 SE ) ( u_chain_31_0 SE ) ( u_chain_31_1 SE ) + USE SIGNAL ;
END NETS
END DESIGN
