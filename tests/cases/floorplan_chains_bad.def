# =============================================================================
# floorplan_chains_bad.def  stitched top that breaks the chain and bump rules
# =============================================================================

# Read with floorplan_bad_partition.lef, scan_chains_bad.json and
# bumps_bad.csv. u_b/r_over stands over the partition, pm_request is a plain
# flop, u_ack_sync/stage0 is a synchronizer's first stage, and M9 carries a
# strap of each supply for every bump column but the VDD strap of the first.
# The clamp of cursor_read_data[0] stands 30 um from its pin, and a buffer
# stands between cursor_read_data[1] and its clamp. The driver of
# cursor_write_data[0] stands 30 um from its pin, cursor_write_data[1] shares
# its net with a flop, and cursor_write_data[2] is driven by a BUFx2.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ferret_drs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;

ROW ROW_SOUTH asap7sc7p5t 10152 10260 N DO 3333 BY 1 STEP 54 0 ;
ROW ROW_NORTH asap7sc7p5t 10152 109890 FS DO 3333 BY 1 STEP 54 0 ;

COMPONENTS 15 ;
- u_upper ferret_upper + FIXED ( 140000 10000 ) N ;
- u_a/r0 SDFHx1_ASAP7_75t_L + PLACED ( 20034 10260 ) N ;
- u_a/r1 SDFHx1_ASAP7_75t_L + PLACED ( 25002 10260 ) N ;
- u_a/r2 SDFHx1_ASAP7_75t_L + PLACED ( 30024 10260 ) N ;
- u_b/r_over SDFHx1_ASAP7_75t_L + PLACED ( 150012 50004 ) N ;
- u_power_ctrl/pm_request DFFHQNx1_ASAP7_75t_L + PLACED ( 40014 10260 ) N ;
- u_power_ctrl/u_ack_sync/stage0 SDFHx1_ASAP7_75t_L + PLACED ( 45036 10260 ) N ;
- u_power_ctrl/u_ack_sync/q SDFHx1_ASAP7_75t_L + PLACED ( 50004 10260 ) N ;
- u_clamp_cursor/bit0 AND2x2_ASAP7_75t_L + PLACED ( 110052 59940 ) N ;
- u_b/hold1 BUFx2_ASAP7_75t_L + PLACED ( 138024 69930 ) N ;
- u_clamp_cursor/bit1 AND2x2_ASAP7_75t_L + PLACED ( 137484 69930 ) N ;
- u_clamp_cursor/bit2 AND2x2_ASAP7_75t_L + PLACED ( 139050 79920 ) N ;
- upper_in_0 BUFx4_ASAP7_75t_L + PLACED ( 110052 29970 ) N ;
- upper_in_1 BUFx4_ASAP7_75t_L + PLACED ( 138024 39960 ) N ;
- upper_in_2 BUFx2_ASAP7_75t_L + PLACED ( 138024 49950 ) N ;
END COMPONENTS

PINS 1 ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 60012 0 ) N ;
END PINS

SPECIALNETS 3 ;
- VDD + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 93400 0 ) ( 93400 120000 ) ;
- VDD_Q + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 143400 0 ) ( 143400 120000 )
    NEW M9 1600 + SHAPE STRIPE ( 193400 0 ) ( 193400 120000 ) ;
- VSS + USE GROUND
  + ROUTED M9 1600 + SHAPE STRIPE ( 46600 0 ) ( 46600 120000 )
    NEW M9 1600 + SHAPE STRIPE ( 96600 0 ) ( 96600 120000 )
    NEW M9 1600 + SHAPE STRIPE ( 146600 0 ) ( 146600 120000 )
    NEW M9 1600 + SHAPE STRIPE ( 196600 0 ) ( 196600 120000 ) ;
END SPECIALNETS

NETS 7 ;
- scan_en ( PIN scan_en ) ( u_a/r0 SE ) ( u_a/r1 SE ) ( u_a/r2 SE ) ( u_b/r_over SE )
  ( u_power_ctrl/u_ack_sync/stage0 SE ) ( u_power_ctrl/u_ack_sync/q SE ) ;
- read_data_0 ( u_upper cursor_read_data[0] ) ( u_clamp_cursor/bit0 A ) ;
- read_data_1 ( u_upper cursor_read_data[1] ) ( u_b/hold1 A ) ;
- read_data_2 ( u_upper cursor_read_data[2] ) ( u_clamp_cursor/bit2 A ) ;
- write_data_0 ( upper_in_0 Y ) ( u_upper cursor_write_data[0] ) ;
- write_data_1 ( upper_in_1 Y ) ( u_upper cursor_write_data[1] ) ( u_a/r1 D ) ;
- write_data_2 ( upper_in_2 Y ) ( u_upper cursor_write_data[2] ) ;
END NETS

END DESIGN
