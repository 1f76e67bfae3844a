../rtl/cck_pkg.sv
../rtl/cck_clock_gate.sv
../rtl/cck_vector_ram.sv
../rtl/cck_trace_ram.sv
../rtl/cck_bank_lines.sv
../rtl/cck_bank_judge.sv
../rtl/cck_bank.sv
../rtl/cck_ingress_check.sv
../rtl/cck_ingress_seen.sv
../rtl/cck_ingress_trace.sv
../rtl/cck_ingress.sv
../rtl/cck_top_control.sv
../rtl/cck_top_record.sv
../rtl/cck_top.sv
