`verilator_config

// KIT CELL MODELS
lint_off -rule SPECIFYIGN
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
