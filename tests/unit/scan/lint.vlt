`verilator_config
// The scan unit uses only part of the shared package.
lint_off -rule UNUSEDPARAM -file "*/lds_pkg.sv"
