`verilator_config
// The package holds the constants of every unit, and the core uses few of them.
lint_off -rule UNUSEDPARAM -file "*/l0tp_pkg.sv"
// The package's struct member 'reference' is renamed by Verilator in C++ only.
lint_off -rule SYMRSVDWORD -file "*/l0tp_pkg.sv" -match "*reference*"
// The simulation check of the staged copy reads the synchronized reset as data.
lint_off -rule SYNCASYNCNET -file "*/l0tp_config_take.sv"
