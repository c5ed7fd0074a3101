VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN segmenter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1740960 1663200 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3585 BY 1 STEP 480 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 12 ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -150 -500 ) ( 150 500 )
    + FIXED ( 0 790020 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -150 -500 ) ( 150 500 )
    + FIXED ( 0 792540 ) N ;
- pix_tvalid + NET pix_tvalid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -150 -500 ) ( 150 500 )
    + FIXED ( 0 795060 ) N ;
- pix_tdata[0] + NET pix_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -150 -500 ) ( 150 500 )
    + FIXED ( 0 797580 ) N ;
- rec_tready + NET rec_tready + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -150 -500 ) ( 150 500 )
    + FIXED ( 1740960 790020 ) N ;
- rec_tvalid + NET rec_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -150 -500 ) ( 150 500 )
    + FIXED ( 1740960 792540 ) N ;
- rec_tdata[0] + NET rec_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -150 -500 ) ( 150 500 )
    + FIXED ( 1740960 795060 ) N ;
- presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 -500 ) ( 150 500 )
    + FIXED ( 30720 0 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 -500 ) ( 150 500 )
    + FIXED ( 32640 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 -500 ) ( 150 500 )
    + FIXED ( 34560 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 -500 ) ( 150 500 )
    + FIXED ( 36480 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 -500 ) ( 150 500 )
    + FIXED ( 38400 0 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
