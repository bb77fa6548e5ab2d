# The respin's layout of the top keeps the released floorplan, grid and stage settings, and
# changes the clock tree below the centre node
source flow/operand_buffet/settings.tcl
set settings(top) operand_buffet

# CELLS
# SLVT is read for the register tree's clock buffers alone, so repair keeps to RVT and LVT
set settings(thresholds) {RVT R LVT L SLVT SL}
set settings(dont_use) {*_ASAP7_75t_SL}

# SPARE CELLS
set settings(spare_masters) {
    flop  SDFHx1_ASAP7_75t_R
    tie   TIELOx1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    inv   INVx1_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    ao22  AO22x1_ASAP7_75t_R
    xor2  XOR2x1_ASAP7_75t_R
}
# group, cells that place it, threshold voltage of its gates, spares by kind
set settings(spare_cells) {
    spine {u_retire.free_credit* u_retire.pending* u_retire.has_pending* u_drain.free_entries* u_drain.has_free* u_multicast.fill_valid*}
        L {flop 4 nand2 3 nor2 3 inv 2 buf 1 aoi21 2 oai21 2 ao22 1 xor2 2}
    ctrl {u_ctrl_port.*}
        R {flop 8 nand2 3 nor2 3 inv 3 buf 2 aoi21 2 oai21 2 aoi22 1 ao22 2 xor2 2}
    fill {u_fill_port.held* u_fill_port.gbuf_ready*}
        L {flop 4 nand2 3 nor2 3 inv 2 buf 1 aoi21 2 oai21 2 ao22 1 xor2 2}
}

# CLOCK TREE
set settings(clock_buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}  ;# register tree below the root
set settings(delay_buffer) BUFx4_ASAP7_75t_SL
# The chain as set on the routed layouts: six SLVT BUFx4 put sign-off's PE hold at FF at +9.1 ps with
# +21.9 ps of setup at SS. The estimate's own chain of five read -1.2 ps of hold.
set settings(delay_chain) {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set settings(delay_trim_buffers) {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}
set settings(latency_target) -23.0
set settings(centre_shift) -10.0         ;# west, as the west half's tiles came 6.5 ps (SS) and 4.9 ps (FF) late on the first routed layout

# FILL
lappend settings(fill_cells) FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# REPAIR
# The PE inputs' hold is set by the clock trees' balance. Padded to the full margin, they lost
# 30 ps of setup at SS for each 14 ps of hold at FF.
set settings(hold_margin_skip) $settings(setup_margin_skip)
# The respin's whole sign-off asks for 8 ps of setup on every endpoint. Sign-off read the fill
# port's gbuf inputs up to 7.9 ps worse than this flow (+5.2 against +13.1 ps at SS).
set settings(setup_margin) 17.0
