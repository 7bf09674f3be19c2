VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1512 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1512 1350 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1512 45090 N DO 2000 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 1041 STEP 48 LAYER M4 ;
TRACKS X 12 DO 2500 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 781 STEP 64 LAYER M6 ;
TRACKS X 16 DO 1875 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
- ram_turned fakeram_256x64 + PLACED ( 60000 2000 ) W ;
- ram_first fakeram_256x64 + FIXED ( 20000 1080 ) N + HALO 1000 1000 1000 1000 ;
- ram_second fakeram_256x64 + FIXED ( 30000 1104 ) FN ;
- flop DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
END COMPONENTS
PINS 4 ;
- pi_valid + NET pi_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 60012 49880 ) N ;
- po_valid + NET po_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -120 -12 ) ( 120 12 ) + PLACED ( 119880 25012 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 -120 ) ( 16 120 ) + PLACED ( 50016 49880 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 30012 ) N ;
END PINS
NETS 4 ;
- pi_valid ( PIN pi_valid ) ;
- po_valid ( PIN po_valid ) ;
- scan_en ( PIN scan_en ) ;
- clk_core ( PIN clk_core ) ;
END NETS
END DESIGN
