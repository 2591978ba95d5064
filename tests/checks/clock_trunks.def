# Routed sample of two clock trees for the trunk report and its negative run.
# Three short pieces on met1 and met2 lead into the root and leaf buffers'
# pins, the last just outside east_buffer's outline, and one on met2 into
# the core_clk port, just outside its shape.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 120000 ) ;

NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER met3 WIDTH 600 SPACING 600
      + LAYER met4 WIDTH 600 SPACING 600 ;
END NONDEFAULTRULES

COMPONENTS 10 ;
    - root_buffer sky130_fd_sc_hd__clkbuf_16 + PLACED ( 48000 90000 ) N ;
    - west_buffer sky130_fd_sc_hd__clkbuf_8 + PLACED ( 20000 40000 ) N ;
    - east_buffer sky130_fd_sc_hd__clkbuf_8 + PLACED ( 80000 40000 ) N ;
    - engine_gate sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 50000 40000 ) N ;
    - west_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 18000 30000 ) N ;
    - east_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 82000 30000 ) N ;
    - gated_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 50000 30000 ) N ;
    - ring_buffer sky130_fd_sc_hd__clkbuf_4 + PLACED ( 30000 110000 ) N ;
    - ring_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 30000 100000 ) N ;
    - tap_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10000 10000 ) N ;
END COMPONENTS

PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met4 ( -300 -300 ) ( 300 300 )
        + PLACED ( 50000 120000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met4 ( -300 -300 ) ( 300 300 )
        + PLACED ( 30000 120000 ) N ;
END PINS

NETS 7 ;
    - core_clk ( PIN core_clk ) ( root_buffer A ) + USE CLOCK
      + NONDEFAULTRULE clock_trunk
      + ROUTED met4 ( 50000 120000 ) ( 50000 91000 ) M3M4_PR
      NEW met3 ( 50000 91000 ) ( 48500 91000 ) M2M3_PR
      NEW met2 TAPER ( 48500 91000 ) ( 48500 91200 ) M1M2_PR
      NEW met2 TAPER ( 50000 119300 ) ( 50000 119600 ) ;
    - core_trunk ( root_buffer X ) ( west_buffer A ) ( east_buffer A ) ( engine_gate CLK ) + USE CLOCK
      + NONDEFAULTRULE clock_trunk
      + ROUTED met4 ( 49500 91000 ) ( 49500 80000 ) M3M4_PR
      NEW met3 ( 20000 80000 ) ( 80000 80000 )
      NEW met4 ( 20000 80000 ) ( 20000 41000 ) M3M4_PR
      NEW met4 ( 80000 80000 ) ( 80000 41000 ) M3M4_PR
      NEW met4 ( 50000 80000 ) ( 50000 41000 ) M3M4_PR
      NEW met1 TAPER ( 20500 41000 ) ( 20500 41500 )
      NEW met1 TAPER ( 85200 41000 ) ( 85400 41000 ) ;
    - west_leaf ( west_buffer X ) ( west_flop CLK ) + USE CLOCK
      + ROUTED met1 ( 20500 40000 ) ( 18200 30500 ) ;
    - east_leaf ( east_buffer X ) ( east_flop CLK ) + USE CLOCK
      + ROUTED met1 ( 80500 40000 ) ( 82200 30500 ) ;
    - gated_leaf ( engine_gate GCLK ) ( gated_flop CLK ) + USE CLOCK
      + ROUTED met2 ( 50500 40000 ) ( 50200 30500 ) ;
    - ring_clk ( PIN ring_clk ) ( ring_buffer A ) + USE CLOCK
      + NONDEFAULTRULE clock_trunk
      + ROUTED met4 ( 30000 120000 ) ( 30000 111000 ) M3M4_PR ;
    - ring_leaf ( ring_buffer X ) ( ring_flop CLK ) + USE CLOCK
      + ROUTED met1 ( 30500 110000 ) ( 30200 100500 ) ;
END NETS

END DESIGN
