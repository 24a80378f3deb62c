VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN binning_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 67000 107000 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 463 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1404 1080 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 2808 1080 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 4212 1080 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 5616 1080 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 7020 1080 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 8424 1080 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 9828 1080 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 11232 1080 ) N ;
    - flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 12636 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 14040 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 50000 ) N ;
    - record_data[5] + NET record_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 40000 ) N ;
    - eng_data[5] + NET eng_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 67000 40000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -100 0 ) ( 100 48 )
        + FIXED ( 30000 50000 ) N ;
END PINS
END DESIGN
