# Written for the pin-order check: clk on the south edge east of lane 1
VERSION 5.8 ;
DESIGN pin_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
PINS 58 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -272 ) ( 272 272 )
        + FIXED ( 5400 272 ) N
      + PORT
        + LAYER M7 ( -272 -272 ) ( 272 272 )
        + FIXED ( 5400 9728 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 5012 240 ) N ;
    - s_axis_tdata[1] + NET s_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 5492 240 ) N ;
    - s_axis_tdata[2] + NET s_axis_tdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 5972 240 ) N ;
    - s_axis_tdata[3] + NET s_axis_tdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 6452 240 ) N ;
    - s_axis_tdata[4] + NET s_axis_tdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 6932 240 ) N ;
    - s_axis_tdata[5] + NET s_axis_tdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 7412 240 ) N ;
    - s_axis_tdata[6] + NET s_axis_tdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 7892 240 ) N ;
    - s_axis_tdata[7] + NET s_axis_tdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 8372 240 ) N ;
    - s_axis_tkeep[0] + NET s_axis_tkeep[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 8852 240 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 9332 240 ) N ;
    - m_axis_tdata[1] + NET m_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 9812 240 ) N ;
    - m_axis_tdata[2] + NET m_axis_tdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 10292 240 ) N ;
    - m_axis_tdata[3] + NET m_axis_tdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 10772 240 ) N ;
    - m_axis_tdata[4] + NET m_axis_tdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 11252 240 ) N ;
    - m_axis_tdata[5] + NET m_axis_tdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 11732 240 ) N ;
    - m_axis_tdata[6] + NET m_axis_tdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 12212 240 ) N ;
    - m_axis_tdata[7] + NET m_axis_tdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 12692 240 ) N ;
    - m_axis_tkeep[0] + NET m_axis_tkeep[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 13172 240 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 13652 240 ) N ;
    - s_axis_tready + NET s_axis_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 14132 240 ) N ;
    - s_axis_tlast + NET s_axis_tlast + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 14612 240 ) N ;
    - s_axis_tuser[0] + NET s_axis_tuser[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 15092 240 ) N ;
    - s_axis_tuser[1] + NET s_axis_tuser[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 15572 240 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 16052 240 ) N ;
    - m_axis_tready + NET m_axis_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 16532 240 ) N ;
    - m_axis_tlast + NET m_axis_tlast + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 17012 240 ) N ;
    - m_axis_tuser[0] + NET m_axis_tuser[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 17492 240 ) N ;
    - m_axis_tuser[1] + NET m_axis_tuser[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 17972 240 ) N ;
    - s_axis_tdata[8] + NET s_axis_tdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 18452 240 ) N ;
    - s_axis_tdata[9] + NET s_axis_tdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 18932 240 ) N ;
    - s_axis_tdata[10] + NET s_axis_tdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 19412 240 ) N ;
    - s_axis_tdata[11] + NET s_axis_tdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 19892 240 ) N ;
    - s_axis_tdata[12] + NET s_axis_tdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 20372 240 ) N ;
    - s_axis_tdata[13] + NET s_axis_tdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 20852 240 ) N ;
    - s_axis_tdata[14] + NET s_axis_tdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 21332 240 ) N ;
    - s_axis_tdata[15] + NET s_axis_tdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 21812 240 ) N ;
    - s_axis_tkeep[1] + NET s_axis_tkeep[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 22292 240 ) N ;
    - m_axis_tdata[8] + NET m_axis_tdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 22772 240 ) N ;
    - m_axis_tdata[9] + NET m_axis_tdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 23252 240 ) N ;
    - m_axis_tdata[10] + NET m_axis_tdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 23732 240 ) N ;
    - m_axis_tdata[11] + NET m_axis_tdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 24212 240 ) N ;
    - m_axis_tdata[12] + NET m_axis_tdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 24692 240 ) N ;
    - m_axis_tdata[13] + NET m_axis_tdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 25172 240 ) N ;
    - m_axis_tdata[14] + NET m_axis_tdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 25652 240 ) N ;
    - m_axis_tdata[15] + NET m_axis_tdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 26132 240 ) N ;
    - m_axis_tkeep[1] + NET m_axis_tkeep[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 26612 240 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 27092 240 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 15012 9760 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 15492 9760 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 15972 9760 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 16452 9760 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 16932 9760 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 17412 9760 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 17892 9760 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 18372 9760 ) N ;
    - apb_prdata[0] + NET apb_prdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 18852 9760 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 19332 9760 ) N ;
END PINS
END DESIGN
