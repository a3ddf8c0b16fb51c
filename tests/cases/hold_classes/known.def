VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 4 ;
    - launch SDFHx1_ASAP7_75t_R ;
    - hold1 BUFx2_ASAP7_75t_R ;
    - hold2 BUFx2_ASAP7_75t_R ;
    - capture SDFHx1_ASAP7_75t_R ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( launch CLK ) ( capture CLK ) + USE CLOCK ;
    - d ( PIN d ) ( launch D ) ;
    - q ( launch QN ) ( hold1 A ) ( hold2 A ) ;
    - data ( hold1 Y ) ( capture D ) ;
    - scan ( hold2 Y ) ( capture SI ) ;
END NETS
END DESIGN
