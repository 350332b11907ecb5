`verilator_config
// The package keeps constants for every unit, so a single unit leaves some unused.
lint_off -rule UNUSEDPARAM -file "*/l0tp_pkg.sv"
// The mask field name is fixed by the package and also a C++ word.
lint_off -rule SYMRSVDWORD -file "*/l0tp_pkg.sv"
// The crossing cells are kept together in one file.
lint_off -rule DECLFILENAME -file "*/l0tp_cdc.sv"
