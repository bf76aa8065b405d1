VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 6 ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
    - via2_3_4000_440_1_10_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10  ;
    - via3_4_4000_440_1_10_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 10  ;
    - via4_5_4000_440_1_10_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10  ;
    - via5_6_4000_440_1_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 530 420  + ROWCOL 1 4  ;
    - via6_7_4000_10000_5_2_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 570 500 500 630  + ROWCOL 5 2  ;
END VIAS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -5000 ) ( 1000 5000 )
        + FIXED ( 1000 85000 ) N ;
END PINS
COMPONENTS 1 ;
    - u1 sg13g2_dlygate4sd3_1 + PLACED ( 20000 6220 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( u1 VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 0 85000 ) ( 100000 85000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 10000 ) via1_2_4000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 50000 10000 ) via2_3_4000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 50000 10000 ) via3_4_4000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 50000 10000 ) via4_5_4000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 50000 10000 ) via5_6_4000_440_1_4_840_840
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 85000 ) via6_7_4000_10000_5_2_1960_1960
      + USE POWER ;
END SPECIALNETS
END DESIGN
