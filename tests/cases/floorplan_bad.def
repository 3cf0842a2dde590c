# faults: the first macro pair faces west, one halo is short, a cell sits in a halo, a section pin
# is on the west edge, a register pin is on M8 and most cells are SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bunting_hce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 262494 0 ) ( 262494 67230 ) ( 158382 67230 ) ( 158382 132300 ) ( 0 132300 ) ;
COMPONENTS 12 ;
    - u_dynamic.u_table_ram_0.u_macro fakeram_256x128 + FIXED ( 1080 47184 ) N + HALO 2000 2000 2000 2000 ;
    - u_dynamic.u_table_ram_1.u_macro fakeram_256x128 + FIXED ( 29800 47184 ) N + HALO 2000 2000 2000 2000 ;
    - u_dynamic.u_meta_ram_0.u_macro fakeram_256x64 + FIXED ( 48520 89184 ) FN + HALO 2000 2000 2000 2000 ;
    - u_dynamic.u_name_bucket_ram.u_macro fakeram_256x64 + FIXED ( 48520 47184 ) FN + HALO 2000 2000 2000 2000 ;
    - u_dynamic.u_meta_ram_1.u_macro fakeram_256x64 + FIXED ( 77240 89184 ) N + HALO 2000 2000 2000 2000 ;
    - u_dynamic.u_pair_bucket_ram.u_macro fakeram_256x64 + FIXED ( 77240 47184 ) N + HALO 2000 2000 2000 2000 ;
    - u_dynamic.u_table_ram_2.u_macro fakeram_256x128 + FIXED ( 95960 47184 ) FN + HALO 2000 2000 2000 2000 ;
    - u_dynamic.u_table_ram_3.u_macro fakeram_256x128 + FIXED ( 124680 47184 ) N + HALO 1000 1000 1000 1000 ;
    - u_huffman.u_literal_ram.u_macro fakeregfile_128x64 + FIXED ( 253054 32544 ) N + HALO 2000 2000 2000 2000 ;
    - u_ingest.buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 18360 60480 ) N ;
    - u_ingest.buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 40000 20250 ) N ;
    - u_ingest.buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 40540 20250 ) N ;
END COMPONENTS
PINS 3 ;
    - s_field_tdata[0] + NET s_field_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 10020 ) N ;
    - m_sec_tdata[0] + NET m_sec_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 20100 ) N ;
    - s_axil_awaddr[0] + NET s_axil_awaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -120 -20 ) ( 120 20 )
        + FIXED ( 158262 90012 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 20000 ) ( 261414 20000 )
      NEW M7 2000 + SHAPE STRIPE ( 10000 1080 ) ( 10000 66150 ) ;
END SPECIALNETS
END DESIGN
