# tdmd derivative with four 1024x32 SRAMs: the settings that differ from the standard block's

# one SRAM an ensemble
set sram_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set sram_lef $pdk_ref/sg13g2_sram/lef/$sram_master.lef
set slow_libs [list \
    $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $pdk_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
    $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $pdk_ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

# floorplan: outline
# Each quarter still holds two SRAMs side by side, so the width stays. The height came from the first synthesis
# (406,041 um2 of cells with scan flops, grown by 12% and put at 53% of the rows, beside 608,320 um2 of SRAMs and
# halos), with one row of SRAMs per datapath, and is fixed since: 1,111.3 um, a bounding box of 1,955,600 um2.
set die_width 1760.0
set die_height 1111.3
set outline_from_area 0

# floorplan: SRAM groups
# A datapath's two SRAMs stand in one row, pins down, with their diversity logic below the pin edge.
set sram_rows 1

# A1 reserves at the standard grade, the derivative's only one
set reserve_level tdmd_1k

# respin A2: spares for the scan inputs of three overlay registers
# The router gives the wire of a pin that changes net to the new net and trims what that net leaves unused.
# From the nearest spares it cut Via4 and Metal5 on three scan nets; from these both layers stay as in A1.
set a2_scan_spares {
    u_datapath0.u_demapper.dm_overlay[3] spare_gate_56
    u_datapath1.u_demapper.dm_overlay[0] spare_gate_740
    u_datapath1.u_demapper.dm_overlay[4] spare_gate_290
}
