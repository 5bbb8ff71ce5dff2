# The same pins on the outline without the south strip, with arr_data[3] moved 0.128 um north
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gsch_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 18720 ) ( 285660 187200 ) ;
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -83574 ) ( 800 83574 )
        + FIXED ( 265480 102465 ) N ;
    - arr_valid + NET arr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 105372 ) N ;
    - arr_data[3] + NET arr_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 101136 ) N ;
    - gnt_valid + NET gnt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 285618 105372 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 142992 187165 ) N ;
    - s_axil_aclk + NET s_axil_aclk + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 143100 187158 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 147708 187158 ) N ;
END PINS
END DESIGN
