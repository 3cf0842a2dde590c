VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bunting_hce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 140400 ) ( 168048 140400 ) ( 168048 71280 ) ( 278640 71280 ) ( 278640 0 ) ;

TRACKS X 60 DO 5804 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 2194 STEP 64 LAYER M6 ;
TRACKS X 16 DO 4354 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2194 STEP 64 LAYER M7 ;

COMPONENTS 9 ;
    - u_dynamic.u_meta_ram_0.u_macro fakeram_256x64 + FIXED ( 48520 97296 ) FN + HALO 2000 2000 2000 2000 ;
    - u_dynamic.u_meta_ram_1.u_macro fakeram_256x64 + FIXED ( 77240 97296 ) N + HALO 2000 2000 2000 2000 ;
    - u_dynamic.u_name_bucket_ram.u_macro fakeram_256x64 + FIXED ( 48520 55296 ) FN + HALO 2000 2000 2000 2000 ;
    - u_dynamic.u_pair_bucket_ram.u_macro fakeram_256x64 + FIXED ( 77240 55296 ) N + HALO 2000 2000 2000 2000 ;
    - u_dynamic.u_table_ram_0.u_macro fakeram_256x128 + FIXED ( 1080 55296 ) FN + HALO 2000 2000 2000 2000 ;
    - u_dynamic.u_table_ram_1.u_macro fakeram_256x128 + FIXED ( 29800 55296 ) N + HALO 2000 2000 2000 2000 ;
    - u_dynamic.u_table_ram_2.u_macro fakeram_256x128 + FIXED ( 95960 55296 ) FN + HALO 2000 2000 2000 2000 ;
    - u_dynamic.u_table_ram_3.u_macro fakeram_256x128 + FIXED ( 124680 55296 ) N + HALO 2000 2000 2000 2000 ;
    - u_huffman.u_literal_ram.u_macro fakeregfile_128x64 + FIXED ( 269200 36576 ) N + HALO 2000 2000 2000 2000 ;
END COMPONENTS

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1512 2464 ) ( 277032 2464 )
      NEW M6 288 + SHAPE STRIPE ( 1512 5164 ) ( 277032 5164 )
      NEW M6 288 + SHAPE STRIPE ( 1512 7864 ) ( 277032 7864 )
      NEW M6 288 + SHAPE STRIPE ( 1512 10564 ) ( 277032 10564 )
      NEW M6 288 + SHAPE STRIPE ( 1512 13264 ) ( 277032 13264 )
      NEW M6 288 + SHAPE STRIPE ( 1512 15964 ) ( 277032 15964 )
      NEW M6 288 + SHAPE STRIPE ( 1512 18664 ) ( 277032 18664 )
      NEW M6 288 + SHAPE STRIPE ( 1512 21364 ) ( 277032 21364 )
      NEW M6 288 + SHAPE STRIPE ( 1512 24064 ) ( 277032 24064 )
      NEW M6 288 + SHAPE STRIPE ( 1512 26764 ) ( 277032 26764 )
      NEW M6 288 + SHAPE STRIPE ( 1512 29464 ) ( 277032 29464 )
      NEW M6 288 + SHAPE STRIPE ( 1512 32164 ) ( 277032 32164 )
      NEW M6 288 + SHAPE STRIPE ( 1512 34864 ) ( 277032 34864 )
      NEW M6 288 + SHAPE STRIPE ( 1512 37564 ) ( 277032 37564 )
      NEW M6 288 + SHAPE STRIPE ( 1512 40264 ) ( 277032 40264 )
      NEW M6 288 + SHAPE STRIPE ( 1512 42964 ) ( 277032 42964 )
      NEW M6 288 + SHAPE STRIPE ( 1512 45664 ) ( 277032 45664 )
      NEW M6 288 + SHAPE STRIPE ( 1512 48364 ) ( 277032 48364 )
      NEW M6 288 + SHAPE STRIPE ( 1512 51064 ) ( 277032 51064 )
      NEW M6 288 + SHAPE STRIPE ( 1512 53764 ) ( 277032 53764 )
      NEW M6 288 + SHAPE STRIPE ( 1512 56464 ) ( 277032 56464 )
      NEW M6 288 + SHAPE STRIPE ( 1512 59164 ) ( 277032 59164 )
      NEW M6 288 + SHAPE STRIPE ( 1512 61864 ) ( 277032 61864 )
      NEW M6 288 + SHAPE STRIPE ( 1512 64564 ) ( 277032 64564 )
      NEW M6 288 + SHAPE STRIPE ( 1512 67264 ) ( 277032 67264 )
      NEW M6 288 + SHAPE STRIPE ( 1512 69964 ) ( 277032 69964 )
      NEW M6 288 + SHAPE STRIPE ( 1512 72664 ) ( 166216 72664 )
      NEW M6 288 + SHAPE STRIPE ( 1512 75364 ) ( 166216 75364 )
      NEW M6 288 + SHAPE STRIPE ( 1512 78064 ) ( 166216 78064 )
      NEW M6 288 + SHAPE STRIPE ( 1512 80764 ) ( 166216 80764 )
      NEW M6 288 + SHAPE STRIPE ( 1512 83464 ) ( 166216 83464 )
      NEW M6 288 + SHAPE STRIPE ( 1512 86164 ) ( 166216 86164 )
      NEW M6 288 + SHAPE STRIPE ( 1512 88864 ) ( 166216 88864 )
      NEW M6 288 + SHAPE STRIPE ( 1512 91564 ) ( 166216 91564 )
      NEW M6 288 + SHAPE STRIPE ( 1512 94264 ) ( 166216 94264 )
      NEW M6 288 + SHAPE STRIPE ( 1512 96964 ) ( 166216 96964 )
      NEW M6 288 + SHAPE STRIPE ( 1512 99664 ) ( 166216 99664 )
      NEW M6 288 + SHAPE STRIPE ( 1512 102364 ) ( 166216 102364 )
      NEW M6 288 + SHAPE STRIPE ( 1512 105064 ) ( 166216 105064 )
      NEW M6 288 + SHAPE STRIPE ( 1512 107764 ) ( 166216 107764 )
      NEW M6 288 + SHAPE STRIPE ( 1512 110464 ) ( 166216 110464 )
      NEW M6 288 + SHAPE STRIPE ( 1512 113164 ) ( 166216 113164 )
      NEW M6 288 + SHAPE STRIPE ( 1512 115864 ) ( 166216 115864 )
      NEW M6 288 + SHAPE STRIPE ( 1512 118564 ) ( 166216 118564 )
      NEW M6 288 + SHAPE STRIPE ( 1512 121264 ) ( 166216 121264 )
      NEW M6 288 + SHAPE STRIPE ( 1512 123964 ) ( 166216 123964 )
      NEW M6 288 + SHAPE STRIPE ( 1512 126664 ) ( 166216 126664 )
      NEW M6 288 + SHAPE STRIPE ( 1512 129364 ) ( 166216 129364 )
      NEW M6 288 + SHAPE STRIPE ( 1512 132064 ) ( 166216 132064 )
      NEW M6 288 + SHAPE STRIPE ( 1512 134764 ) ( 166216 134764 )
      NEW M6 288 + SHAPE STRIPE ( 1512 137464 ) ( 166216 137464 )
      NEW M7 544 + SHAPE STRIPE ( 273944 1071 ) ( 273944 71208 )
      NEW M7 544 + SHAPE STRIPE ( 263144 1071 ) ( 263144 71208 )
      NEW M7 544 + SHAPE STRIPE ( 252344 1071 ) ( 252344 71208 )
      NEW M7 544 + SHAPE STRIPE ( 241544 1071 ) ( 241544 71208 )
      NEW M7 544 + SHAPE STRIPE ( 230744 1071 ) ( 230744 71208 )
      NEW M7 544 + SHAPE STRIPE ( 219944 1071 ) ( 219944 71208 )
      NEW M7 544 + SHAPE STRIPE ( 209144 1071 ) ( 209144 71208 )
      NEW M7 544 + SHAPE STRIPE ( 198344 1071 ) ( 198344 71208 )
      NEW M7 544 + SHAPE STRIPE ( 187544 1071 ) ( 187544 71208 )
      NEW M7 544 + SHAPE STRIPE ( 176744 1071 ) ( 176744 71208 )
      NEW M7 544 + SHAPE STRIPE ( 165944 1071 ) ( 165944 139329 )
      NEW M7 544 + SHAPE STRIPE ( 155144 1071 ) ( 155144 139329 )
      NEW M7 544 + SHAPE STRIPE ( 144344 1071 ) ( 144344 139329 )
      NEW M7 544 + SHAPE STRIPE ( 133544 1071 ) ( 133544 139329 )
      NEW M7 544 + SHAPE STRIPE ( 122744 1071 ) ( 122744 139329 )
      NEW M7 544 + SHAPE STRIPE ( 111944 1071 ) ( 111944 139329 )
      NEW M7 544 + SHAPE STRIPE ( 101144 1071 ) ( 101144 139329 )
      NEW M7 544 + SHAPE STRIPE ( 90344 1071 ) ( 90344 139329 )
      NEW M7 544 + SHAPE STRIPE ( 79544 1071 ) ( 79544 139329 )
      NEW M7 544 + SHAPE STRIPE ( 68744 1071 ) ( 68744 139329 )
      NEW M7 544 + SHAPE STRIPE ( 57944 1071 ) ( 57944 139329 )
      NEW M7 544 + SHAPE STRIPE ( 47144 1071 ) ( 47144 139329 )
      NEW M7 544 + SHAPE STRIPE ( 36344 1071 ) ( 36344 139329 )
      NEW M7 544 + SHAPE STRIPE ( 25544 1071 ) ( 25544 139329 )
      NEW M7 544 + SHAPE STRIPE ( 14744 1071 ) ( 14744 139329 )
      NEW M7 544 + SHAPE STRIPE ( 3944 1071 ) ( 3944 139329 )
      ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1320 2080 ) ( 276840 2080 )
      NEW M6 288 + SHAPE STRIPE ( 1320 4780 ) ( 276840 4780 )
      NEW M6 288 + SHAPE STRIPE ( 1320 7480 ) ( 276840 7480 )
      NEW M6 288 + SHAPE STRIPE ( 1320 10180 ) ( 276840 10180 )
      NEW M6 288 + SHAPE STRIPE ( 1320 12880 ) ( 276840 12880 )
      NEW M6 288 + SHAPE STRIPE ( 1320 15580 ) ( 276840 15580 )
      NEW M6 288 + SHAPE STRIPE ( 1320 18280 ) ( 276840 18280 )
      NEW M6 288 + SHAPE STRIPE ( 1320 20980 ) ( 276840 20980 )
      NEW M6 288 + SHAPE STRIPE ( 1320 23680 ) ( 276840 23680 )
      NEW M6 288 + SHAPE STRIPE ( 1320 26380 ) ( 276840 26380 )
      NEW M6 288 + SHAPE STRIPE ( 1320 29080 ) ( 276840 29080 )
      NEW M6 288 + SHAPE STRIPE ( 1320 31780 ) ( 276840 31780 )
      NEW M6 288 + SHAPE STRIPE ( 1320 34480 ) ( 276840 34480 )
      NEW M6 288 + SHAPE STRIPE ( 1320 37180 ) ( 276840 37180 )
      NEW M6 288 + SHAPE STRIPE ( 1320 39880 ) ( 276840 39880 )
      NEW M6 288 + SHAPE STRIPE ( 1320 42580 ) ( 276840 42580 )
      NEW M6 288 + SHAPE STRIPE ( 1320 45280 ) ( 276840 45280 )
      NEW M6 288 + SHAPE STRIPE ( 1320 47980 ) ( 276840 47980 )
      NEW M6 288 + SHAPE STRIPE ( 1320 50680 ) ( 276840 50680 )
      NEW M6 288 + SHAPE STRIPE ( 1320 53380 ) ( 276840 53380 )
      NEW M6 288 + SHAPE STRIPE ( 1320 56080 ) ( 276840 56080 )
      NEW M6 288 + SHAPE STRIPE ( 1320 58780 ) ( 276840 58780 )
      NEW M6 288 + SHAPE STRIPE ( 1320 61480 ) ( 276840 61480 )
      NEW M6 288 + SHAPE STRIPE ( 1320 64180 ) ( 276840 64180 )
      NEW M6 288 + SHAPE STRIPE ( 1320 66880 ) ( 276840 66880 )
      NEW M6 288 + SHAPE STRIPE ( 1320 69580 ) ( 276840 69580 )
      NEW M6 288 + SHAPE STRIPE ( 1320 72280 ) ( 165352 72280 )
      NEW M6 288 + SHAPE STRIPE ( 1320 74980 ) ( 165352 74980 )
      NEW M6 288 + SHAPE STRIPE ( 1320 77680 ) ( 165352 77680 )
      NEW M6 288 + SHAPE STRIPE ( 1320 80380 ) ( 165352 80380 )
      NEW M6 288 + SHAPE STRIPE ( 1320 83080 ) ( 165352 83080 )
      NEW M6 288 + SHAPE STRIPE ( 1320 85780 ) ( 165352 85780 )
      NEW M6 288 + SHAPE STRIPE ( 1320 88480 ) ( 165352 88480 )
      NEW M6 288 + SHAPE STRIPE ( 1320 91180 ) ( 165352 91180 )
      NEW M6 288 + SHAPE STRIPE ( 1320 93880 ) ( 165352 93880 )
      NEW M6 288 + SHAPE STRIPE ( 1320 96580 ) ( 165352 96580 )
      NEW M6 288 + SHAPE STRIPE ( 1320 99280 ) ( 165352 99280 )
      NEW M6 288 + SHAPE STRIPE ( 1320 101980 ) ( 165352 101980 )
      NEW M6 288 + SHAPE STRIPE ( 1320 104680 ) ( 165352 104680 )
      NEW M6 288 + SHAPE STRIPE ( 1320 107380 ) ( 165352 107380 )
      NEW M6 288 + SHAPE STRIPE ( 1320 110080 ) ( 165352 110080 )
      NEW M6 288 + SHAPE STRIPE ( 1320 112780 ) ( 165352 112780 )
      NEW M6 288 + SHAPE STRIPE ( 1320 115480 ) ( 165352 115480 )
      NEW M6 288 + SHAPE STRIPE ( 1320 118180 ) ( 165352 118180 )
      NEW M6 288 + SHAPE STRIPE ( 1320 120880 ) ( 165352 120880 )
      NEW M6 288 + SHAPE STRIPE ( 1320 123580 ) ( 165352 123580 )
      NEW M6 288 + SHAPE STRIPE ( 1320 126280 ) ( 165352 126280 )
      NEW M6 288 + SHAPE STRIPE ( 1320 128980 ) ( 165352 128980 )
      NEW M6 288 + SHAPE STRIPE ( 1320 131680 ) ( 165352 131680 )
      NEW M6 288 + SHAPE STRIPE ( 1320 134380 ) ( 165352 134380 )
      NEW M6 288 + SHAPE STRIPE ( 1320 137080 ) ( 165352 137080 )
      NEW M7 544 + SHAPE STRIPE ( 273080 1071 ) ( 273080 71208 )
      NEW M7 544 + SHAPE STRIPE ( 262280 1071 ) ( 262280 71208 )
      NEW M7 544 + SHAPE STRIPE ( 251480 1071 ) ( 251480 71208 )
      NEW M7 544 + SHAPE STRIPE ( 240680 1071 ) ( 240680 71208 )
      NEW M7 544 + SHAPE STRIPE ( 229880 1071 ) ( 229880 71208 )
      NEW M7 544 + SHAPE STRIPE ( 219080 1071 ) ( 219080 71208 )
      NEW M7 544 + SHAPE STRIPE ( 208280 1071 ) ( 208280 71208 )
      NEW M7 544 + SHAPE STRIPE ( 197480 1071 ) ( 197480 71208 )
      NEW M7 544 + SHAPE STRIPE ( 186680 1071 ) ( 186680 71208 )
      NEW M7 544 + SHAPE STRIPE ( 175880 1071 ) ( 175880 71208 )
      NEW M7 544 + SHAPE STRIPE ( 165080 1071 ) ( 165080 139329 )
      NEW M7 544 + SHAPE STRIPE ( 154280 1071 ) ( 154280 139329 )
      NEW M7 544 + SHAPE STRIPE ( 143480 1071 ) ( 143480 139329 )
      NEW M7 544 + SHAPE STRIPE ( 132680 1071 ) ( 132680 139329 )
      NEW M7 544 + SHAPE STRIPE ( 121880 1071 ) ( 121880 139329 )
      NEW M7 544 + SHAPE STRIPE ( 111080 1071 ) ( 111080 139329 )
      NEW M7 544 + SHAPE STRIPE ( 100280 1071 ) ( 100280 139329 )
      NEW M7 544 + SHAPE STRIPE ( 89480 1071 ) ( 89480 139329 )
      NEW M7 544 + SHAPE STRIPE ( 78680 1071 ) ( 78680 139329 )
      NEW M7 544 + SHAPE STRIPE ( 67880 1071 ) ( 67880 139329 )
      NEW M7 544 + SHAPE STRIPE ( 57080 1071 ) ( 57080 139329 )
      NEW M7 544 + SHAPE STRIPE ( 46280 1071 ) ( 46280 139329 )
      NEW M7 544 + SHAPE STRIPE ( 35480 1071 ) ( 35480 139329 )
      NEW M7 544 + SHAPE STRIPE ( 24680 1071 ) ( 24680 139329 )
      NEW M7 544 + SHAPE STRIPE ( 13880 1071 ) ( 13880 139329 )
      NEW M7 544 + SHAPE STRIPE ( 3080 1071 ) ( 3080 139329 )
      ;
END SPECIALNETS

END DESIGN
