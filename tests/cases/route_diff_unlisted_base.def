VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_diff_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 72 + SHAPE STRIPE ( 0 2160 ) ( 4320 2160 ) ;
END SPECIALNETS
NETS 3 ;
    - changed_net + USE SIGNAL
      + ROUTED M2 ( 540 1080 ) ( 1620 * )
      NEW M3 ( 1620 1080 ) ( * 1944 )
      NEW M2 ( 1620 1080 ) VIA23 ;
    - kept_net + USE SIGNAL
      + ROUTED M2 ( 540 2916 ) ( 2700 * )
      NEW M3 ( 2700 2916 ) ( * 3780 )
      NEW M2 ( 2700 2916 ) VIA23
      NEW M1 ( 540 2916 ) RECT ( -9 -20 9 20 ) ;
    - moved_net + USE SIGNAL
      + ROUTED M4 ( 648 3456 ) ( 3240 * )
      NEW M3 ( 3240 3348 ) ( * 3456 )
      NEW M3 ( 3240 3456 ) VIA34 ;
END NETS
END DESIGN
