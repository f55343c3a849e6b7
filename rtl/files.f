// ---------------------------------------------------------------------------
// files.f  Simulation file list of the detector, from the root
// ---------------------------------------------------------------------------

// Package
rtl/epd_pkg.sv

// Wrappers
rtl/epd_sync.sv
rtl/epd_clock_gate.sv
rtl/epd_sram_sp.sv
rtl/epd_sram_2p.sv

// Units
rtl/epd_ingress.sv
rtl/epd_scheduler.sv
rtl/epd_lane_arbiter.sv
rtl/epd_lane_position.sv
rtl/epd_lane_program.sv
rtl/epd_cmac_lane.sv
rtl/epd_inv_array.sv
rtl/epd_recip.sv
rtl/epd_cavity.sv
rtl/epd_exp2_table.sv
rtl/epd_moment.sv
rtl/epd_damping.sv
rtl/epd_llr.sv
rtl/epd_ring_node.sv
rtl/epd_cfg_sync.sv

// Top
rtl/benxi_epd.sv

// Macro models
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeram7_128x64.sv
rtl/macros/fakeregfile_128x64.sv
rtl/macros/fakeregfile_64x64.sv

// Clock gate cell model, a run-time copy of the kit's sequential cells under their LVT names
build/unit/top/cells/asap7sc7p5t_SEQ_LVT.v
