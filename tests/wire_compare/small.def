# ============================================================================
# small.def
# Rare DEF forms for the wire comparison
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
PROPERTYDEFINITIONS
    COMPONENT note STRING ;
END PROPERTYDEFINITIONS
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - via2_big + VIARULE via2Array + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 2 ;
    - u1 sg13g2_inv_1 + PLACED ( 1000 1000 ) N + PROPERTY note "a; b" ;
    - u2 sg13g2_inv_1 + FIXED ( 3000 1000 ) FS ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 5000 ) N
      + PORT
        + LAYER Metal4 MASK 1 ( -100 -100 ) ( 100 100 )
        + FIXED ( 20000 5000 ) S ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 400 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 * )
      NEW Metal2 0 + SHAPE STRIPE ( 500 0 ) via2_big DO 4 BY 1 STEP 2000 0
      + RECT Metal5 ( 0 0 ) ( 100 100 )
      + POLYGON Metal5 + MASK 2 ( 0 0 ) ( 100 0 ) ( 100 100 )
      + VIA via2_big N ( 10 10 ) ( 20 20 ) ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) ( u1 A ) ( u2 A + SYNTHESIZED ) + USE SIGNAL
      + ROUTED Metal2 TAPERRULE rule1 STYLE 2 ( 1000 5000 0 ) ( * 6000 ) Via2_YX N ( 2000 * ) MASK 2 ( 2000 7000 ) RECT ( -10 -10 10 10 )
      NEW Metal3 ( 100 100 ) VIRTUAL ( 200 200 ) MASK 031 Via3_XY
      + PROPERTY x "y z" ;
    - b ( u1 Y ) MUSTJOIN ( u2 A ) + FIXED Metal1 ( 1 1 ) ( 5 * ) ;
END NETS
END DESIGN
