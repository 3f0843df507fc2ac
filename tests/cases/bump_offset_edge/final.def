# Two by two pads as the floorplan lays them, on a die cut 0.376 um short of the east pads.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bump_offset_edge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 71720 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( 0 0 ) ( 988 14800 )
        + LAYER M9 ( 5638 0 ) ( 7238 14800 )
        + LAYER M9 ( 11888 0 ) ( 13488 14800 )
        + FIXED ( 4376 4060 ) N
      + PORT
        + LAYER M9 ( 0 0 ) ( 988 14800 )
        + LAYER M9 ( 5638 0 ) ( 7238 14800 )
        + LAYER M9 ( 11888 0 ) ( 13488 14800 )
        + FIXED ( 54376 52860 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( 0 0 ) ( 1600 14800 )
        + LAYER M9 ( 6250 0 ) ( 7850 14800 )
        + LAYER M9 ( 12500 0 ) ( 13487 14800 )
        + FIXED ( 6889 52860 ) N
      + PORT
        + LAYER M9 ( 0 0 ) ( 1600 14800 )
        + LAYER M9 ( 6250 0 ) ( 7850 14800 )
        + LAYER M9 ( 12500 0 ) ( 13487 14800 )
        + FIXED ( 56889 4060 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 4564 4060 ) ( 4564 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 10814 4060 ) ( 10814 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 17064 4060 ) ( 17064 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 23314 4060 ) ( 23314 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 29564 4060 ) ( 29564 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 35814 4060 ) ( 35814 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 42064 4060 ) ( 42064 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 48314 4060 ) ( 48314 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 54564 4060 ) ( 54564 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 60814 4060 ) ( 60814 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 67064 4060 ) ( 67064 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 73314 4060 ) ( 73314 67660 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 7689 4060 ) ( 7689 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 13939 4060 ) ( 13939 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 20189 4060 ) ( 20189 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 26439 4060 ) ( 26439 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 32689 4060 ) ( 32689 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 38939 4060 ) ( 38939 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 45189 4060 ) ( 45189 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 51439 4060 ) ( 51439 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 57689 4060 ) ( 57689 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 63939 4060 ) ( 63939 67660 )
        NEW M9 1600 + SHAPE STRIPE ( 70189 4060 ) ( 70189 67660 ) ;
END SPECIALNETS
END DESIGN
