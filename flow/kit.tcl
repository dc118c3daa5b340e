# ----------------------------------------------------------------------------
# kit.tcl  Liberty corners and thread count for every stage
# ----------------------------------------------------------------------------
set platform   $::env(PLATFORM_DIR)
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram       RM_IHPSG13_2P_256x16_c2_bm_bist

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/lib/${sram}_fast_1p32V_m55C.lib
