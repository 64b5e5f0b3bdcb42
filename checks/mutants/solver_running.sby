[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top ec_ident --ignore-timing ec_pkg.sv ec_ident_pkg.sv ec_lane_pkg.sv ec_ident.sv ec_sequencer.sv ec_capture.sv ec_sram_1p_1024x32.sv ec_ident_stream.sv ec_cubic_basis.sv ec_ident_port.sv ec_bank_mux.sv ec_peak_search.sv ec_solver.sv ec_ident_round_shift.sv ec_ident_window.sv solver_running.sv capture_ram_free.sv
prep -top ec_ident
setundef -undriven -anyseq

[files]
../../rtl/ec_pkg.sv
../../rtl/ec_ident_pkg.sv
../../rtl/ec_lane_pkg.sv
../../rtl/ec_ident.sv
../../rtl/ec_sequencer.sv
../../rtl/ec_capture.sv
../../rtl/ec_sram_1p_1024x32.sv
../../rtl/ec_ident_stream.sv
../../rtl/ec_cubic_basis.sv
../../rtl/ec_ident_port.sv
../../rtl/ec_bank_mux.sv
../../rtl/ec_peak_search.sv
../../rtl/ec_solver.sv
../../rtl/ec_ident_round_shift.sv
../../rtl/ec_ident_window.sv
solver_running.sv
capture_ram_free.sv
