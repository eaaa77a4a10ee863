VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtsa_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 388584 277560 ) ;
ROW CORE asap7sc7p5t 0 0 N DO 7196 BY 1028 STEP 54 270 ;
COMPONENTS 16 ;
    - u_chan0 rtsa_channel + FIXED ( 8208 7104 ) N ;
    - u_chan1 rtsa_channel + FIXED ( 8208 74208 ) N ;
    - u_chan2 rtsa_channel + FIXED ( 8208 141312 ) N ;
    - u_chan3 rtsa_channel + FIXED ( 8208 208416 ) N ;
    - u_grid_bank0.u_ram fakeram7_256x256 + FIXED ( 229824 7104 ) FN ;
    - u_grid_bank1.u_ram fakeram7_256x256 + FIXED ( 273888 7104 ) N ;
    - u_grid_bank2.u_ram fakeram7_256x256 + FIXED ( 307152 7104 ) FN ;
    - u_grid_bank3.u_ram fakeram7_256x256 + FIXED ( 351216 7104 ) N ;
    - u_grid_bank4.u_ram fakeram7_256x256 + FIXED ( 229824 96144 ) FN ;
    - u_grid_bank5.u_ram fakeram7_256x256 + FIXED ( 273888 96144 ) N ;
    - u_grid_bank6.u_ram fakeram7_256x256 + FIXED ( 307152 96144 ) FN ;
    - u_grid_bank7.u_ram fakeram7_256x256 + FIXED ( 351216 96144 ) N ;
    - _28418_ INVx1_ASAP7_75t_R + PLACED ( 363582 252450 ) N ;
    - _28419_ INVx1_ASAP7_75t_R + PLACED ( 273618 183060 ) FN ;
    - _28420_ INVx1_ASAP7_75t_R + PLACED ( 276642 183060 ) FN ;
    - _28421_ INVx1_ASAP7_75t_R + PLACED ( 276102 183060 ) FN ;
END COMPONENTS
PINS 14 ;
    - smp0_valid + NET smp0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 388542 56652 ) FN ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 336588 277518 ) N ;
    - clk_smp0 + NET clk_smp0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 61836 ) N ;
    - clk_smp1 + NET clk_smp1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 126060 ) N ;
    - clk_smp2 + NET clk_smp2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 193164 ) N ;
    - cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 277644 277518 ) N ;
    - cfg_addr[0] + NET cfg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 259884 277518 ) N ;
    - cfg_addr[10] + NET cfg_addr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 265644 277518 ) N ;
    - axis_aclk + NET axis_aclk + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 388542 189708 ) N ;
    - axis_tdata[0] + NET axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 388542 184140 ) N ;
    - axis_tdata[100] + NET axis_tdata[100] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 388542 180396 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 298092 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 224076 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 224172 42 ) N ;
END PINS
BLOCKAGES 13 ;
    - LAYER M1 RECT ( 338584 227560 ) ( 388584 277560 ) ;
    - LAYER M2 RECT ( 338584 227560 ) ( 388584 277560 ) ;
    - LAYER M3 RECT ( 338584 227560 ) ( 388584 277560 ) ;
    - LAYER M4 RECT ( 338584 227560 ) ( 388584 277560 ) ;
    - LAYER M5 RECT ( 338584 227560 ) ( 388584 277560 ) ;
    - LAYER M6 RECT ( 338584 227560 ) ( 388584 277560 ) ;
    - LAYER M7 RECT ( 338584 227560 ) ( 388584 277560 ) ;
    - PLACEMENT RECT ( 8208 0 ) ( 221670 7104 ) ;
    - PLACEMENT RECT ( 8208 69204 ) ( 221670 74208 ) ;
    - PLACEMENT RECT ( 8208 136308 ) ( 221670 141312 ) ;
    - PLACEMENT RECT ( 8208 203412 ) ( 221670 208416 ) ;
    - PLACEMENT RECT ( 8208 270516 ) ( 221670 277560 ) ;
    - PLACEMENT RECT ( 338584 227560 ) ( 388584 277560 ) ;
END BLOCKAGES
END DESIGN
