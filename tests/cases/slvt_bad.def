# =============================================================================
# slvt_bad.def  cells with too large an SLVT share of the logic
# =============================================================================

# Three of eight logic cells are SLVT (37.5%). The ten taps, six fillers and
# four decaps are no logic cells. Counted with them, the share would be 10.7%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ferret_drs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 28 ;
- slvt0 INVx1_ASAP7_75t_SL ;
- slvt1 NAND2x1_ASAP7_75t_SL ;
- slvt2 BUFx2_ASAP7_75t_SL ;
- rvt0 INVx1_ASAP7_75t_R ;
- rvt1 NAND2x1_ASAP7_75t_R ;
- rvt2 TIELOx1_ASAP7_75t_R ;
- lvt0 SDFHx1_ASAP7_75t_L ;
- lvt1 BUFx2_ASAP7_75t_L ;
- tap0 TAPCELL_ASAP7_75t_SL ;
- tap1 TAPCELL_ASAP7_75t_SL ;
- tap2 TAPCELL_ASAP7_75t_SL ;
- tap3 TAPCELL_ASAP7_75t_SL ;
- tap4 TAPCELL_ASAP7_75t_SL ;
- tap5 TAPCELL_ASAP7_75t_L ;
- tap6 TAPCELL_ASAP7_75t_L ;
- tap7 TAPCELL_ASAP7_75t_L ;
- tap8 TAPCELL_ASAP7_75t_L ;
- tap9 TAPCELL_ASAP7_75t_L ;
- fill0 FILLER_ASAP7_75t_SL ;
- fill1 FILLER_ASAP7_75t_SL ;
- fill2 FILLERxp5_ASAP7_75t_SL ;
- fill3 FILLER_ASAP7_75t_L ;
- fill4 FILLER_ASAP7_75t_L ;
- fill5 FILLERxp5_ASAP7_75t_L ;
- decap0 DECAPx1_ASAP7_75t_SL ;
- decap1 DECAPx2_ASAP7_75t_SL ;
- decap2 DECAPx4_ASAP7_75t_L ;
- decap3 DECAPx10_ASAP7_75t_L ;
END COMPONENTS

END DESIGN
