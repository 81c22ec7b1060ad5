# ----------------------------------------------------------------------------
# bumps_good.def : die and M9 straps of the top
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN idr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 192564 455760 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 189280 1071 ) ( 189280 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 183880 1071 ) ( 183880 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 178480 1071 ) ( 178480 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 173080 1071 ) ( 173080 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 167680 1071 ) ( 167680 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 162280 1071 ) ( 162280 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 156880 1071 ) ( 156880 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 151480 1071 ) ( 151480 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 146080 1071 ) ( 146080 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 140680 1071 ) ( 140680 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 135280 1071 ) ( 135280 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 129880 1071 ) ( 129880 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 124480 1071 ) ( 124480 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 119080 1071 ) ( 119080 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 113680 1071 ) ( 113680 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 108280 1071 ) ( 108280 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 102880 1071 ) ( 102880 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 97480 1071 ) ( 97480 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 92080 1071 ) ( 92080 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 86680 1071 ) ( 86680 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 81280 1071 ) ( 81280 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 75880 1071 ) ( 75880 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 70480 1071 ) ( 70480 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 65080 1071 ) ( 65080 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 59680 1071 ) ( 59680 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 54280 1071 ) ( 54280 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 48880 1071 ) ( 48880 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 43480 1071 ) ( 43480 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 38080 1071 ) ( 38080 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 32680 1071 ) ( 32680 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 27280 1071 ) ( 27280 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 21880 1071 ) ( 21880 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 16480 1071 ) ( 16480 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 11080 1071 ) ( 11080 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 5680 1071 ) ( 5680 454689 )
    ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 186680 1071 ) ( 186680 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 181280 1071 ) ( 181280 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 175880 1071 ) ( 175880 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 170480 1071 ) ( 170480 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 165080 1071 ) ( 165080 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 159680 1071 ) ( 159680 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 154280 1071 ) ( 154280 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 148880 1071 ) ( 148880 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 143480 1071 ) ( 143480 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 138080 1071 ) ( 138080 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 132680 1071 ) ( 132680 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 127280 1071 ) ( 127280 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 121880 1071 ) ( 121880 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 116480 1071 ) ( 116480 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 111080 1071 ) ( 111080 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 105680 1071 ) ( 105680 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 100280 1071 ) ( 100280 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 94880 1071 ) ( 94880 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 89480 1071 ) ( 89480 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 84080 1071 ) ( 84080 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 78680 1071 ) ( 78680 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 73280 1071 ) ( 73280 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 67880 1071 ) ( 67880 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 62480 1071 ) ( 62480 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 57080 1071 ) ( 57080 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 51680 1071 ) ( 51680 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 46280 1071 ) ( 46280 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 40880 1071 ) ( 40880 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 35480 1071 ) ( 35480 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 30080 1071 ) ( 30080 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 24680 1071 ) ( 24680 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 19280 1071 ) ( 19280 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 13880 1071 ) ( 13880 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 8480 1071 ) ( 8480 454689 )
      NEW M9 1600 + SHAPE STRIPE ( 3080 1071 ) ( 3080 454689 )
    ;
END SPECIALNETS
END DESIGN
