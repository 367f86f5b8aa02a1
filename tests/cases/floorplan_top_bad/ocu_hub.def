VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ocu_hub ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 384048 192000 ) ;
ROW ROW_SOUTH asap7sc7p5t 1080 1080 N DO 7072 BY 1 STEP 54 0 ;
ROW ROW_NORTH asap7sc7p5t 1080 190620 FS DO 7072 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_bank0 ocu_bank + FIXED ( 3600 29952 ) N + HALO 2000 2000 2000 2000 ;
- u_bank1 ocu_bank + FIXED ( 87204 29952 ) N + HALO 2000 2000 2000 2000 ;
- u_fetch ocu_fetch + FIXED ( 166836 29952 ) N + HALO 2000 2000 2000 2000 ;
- u_bank2 ocu_bank + FIXED ( 226536 29952 ) N + HALO 2000 2000 2000 2000 ;
- u_bank3 ocu_bank + FIXED ( 302280 29952 ) FN + HALO 2000 2000 2000 2000 ;
END COMPONENTS
PINS 7 ;
- l2s0_req_valid + NET l2s0_req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 40000 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 192024 0 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 8000 0 ) N ;
- axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 190000 192000 ) S ;
- axi_rdata[0] + NET axi_rdata[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M8 ( -40 0 ) ( 40 192 ) + FIXED ( 195000 192000 ) S ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M9 ( -800 -94800 ) ( 800 94800 ) + FIXED ( 10000 95985 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER M9 ( -800 -94800 ) ( 800 94800 ) + FIXED ( 12000 95985 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED M8 1600 + SHAPE STRIPE ( 4000 10000 ) ( 380000 * )
    NEW M8 1600 + SHAPE STRIPE ( 4000 180000 ) ( 380000 * )
    NEW M9 1600 + SHAPE STRIPE ( 10000 1080 ) ( * 190890 )
    NEW M9 1600 + SHAPE STRIPE ( 370000 1080 ) ( * 190890 ) ;
- VSS ( PIN VSS ) + USE GROUND
  + ROUTED M8 1600 + SHAPE STRIPE ( 4000 12000 ) ( 380000 * )
    NEW M8 1600 + SHAPE STRIPE ( 4000 182000 ) ( 380000 * )
    NEW M9 1600 + SHAPE STRIPE ( 12000 1080 ) ( * 190890 )
    NEW M9 1600 + SHAPE STRIPE ( 372000 1080 ) ( * 190890 ) ;
END SPECIALNETS
END DESIGN
