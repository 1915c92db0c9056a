`verilator_config
// The partition uses only part of the shared package.
lint_off -rule UNUSEDPARAM -file "*/lds_pkg.sv"
