VERSION 5.8 ;
DESIGN small_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 15 ;
    - clkbuf_0_core_clk BUFx4f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - fifo.entry\[0\].gate.gate ICGx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - clkbuf_0_fifo.entry\[0\].entry_clock BUFx8_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - fifo.entry\[0\].word\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - fifo.entry\[0\].word\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - filter.hit$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - clkload0 INVx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - clkload1 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _10_ AND2x2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _11_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _12_ NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _13_ AND2x2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_0_1 DECAPx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
