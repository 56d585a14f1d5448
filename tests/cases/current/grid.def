VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
VIAS 2 ;
    - via5_6_4000_2000_1_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 530 420  + ROWCOL 1 4  ;
    - via6_7_10000_10000_5_5_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 710 1315 500 1315  + ROWCOL 5 5  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 10000 + SHAPE RING ( 20000 20000 ) ( 20000 380000 )
      NEW TopMetal1 10000 + SHAPE RING ( 380000 20000 ) ( 380000 200000 )
      NEW TopMetal1 10000 + SHAPE RING ( 200000 200000 ) ( 200000 380000 )
      NEW TopMetal2 10000 + SHAPE RING ( 20000 20000 ) ( 380000 20000 )
      NEW TopMetal2 10000 + SHAPE RING ( 20000 380000 ) ( 200000 380000 )
      NEW TopMetal2 10000 + SHAPE RING ( 200000 200000 ) ( 380000 200000 )
      NEW TopMetal1 0 + SHAPE RING ( 20000 20000 ) via6_7_10000_10000_5_5_1960_1960
      NEW TopMetal1 0 + SHAPE RING ( 200000 200000 ) via6_7_10000_10000_5_5_1960_1960
      NEW TopMetal1 4000 + SHAPE STRIPE ( 100000 20000 ) ( 100000 380000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 170000 20000 ) ( 170000 380000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 60000 150000 ) ( 140000 150000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 140000 180000 ) ( 190000 180000 )
      NEW Metal5 0 + SHAPE STRIPE ( 100000 150000 ) via5_6_4000_2000_1_4_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 170000 180000 ) via5_6_4000_2000_1_4_840_840 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 10000 + SHAPE RING ( 35000 35000 ) ( 35000 365000 )
      NEW TopMetal1 10000 + SHAPE RING ( 365000 35000 ) ( 365000 185000 )
      NEW TopMetal1 10000 + SHAPE RING ( 185000 185000 ) ( 185000 365000 )
      NEW TopMetal2 10000 + SHAPE RING ( 35000 35000 ) ( 365000 35000 )
      NEW TopMetal2 10000 + SHAPE RING ( 35000 365000 ) ( 185000 365000 )
      NEW TopMetal2 10000 + SHAPE RING ( 185000 185000 ) ( 365000 185000 )
      NEW TopMetal1 0 + SHAPE RING ( 185000 185000 ) via6_7_10000_10000_5_5_1960_1960
      NEW TopMetal1 4000 + SHAPE STRIPE ( 120000 35000 ) ( 120000 365000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 80000 160000 ) ( 150000 160000 )
      NEW Metal5 0 + SHAPE STRIPE ( 120000 160000 ) via5_6_4000_2000_1_4_840_840 ;
END SPECIALNETS
END DESIGN
