# run from a case folder that holds gold/rtl, gate/rtl and the files of this folder

read_slang gold/rtl/cfp_fp32_product_round.sv gold/rtl/cfp_fp32_mul_serial.sv gold/rtl/cfp_fp32_sqrt.sv gold/rtl/cfp_fp32_to_fixed.sv gold/rtl/cfp_ingress.sv gold/rtl/cfp_slice_ctrl.sv cfp_admission.sv --top cfp_admission
hierarchy -top cfp_admission
proc
flatten
memory -nomap
memory_map
rename cfp_admission admission_gold
design -stash gold

read_slang gate/rtl/cfp_fp32_product_round.sv gate/rtl/cfp_fp32_mul_serial.sv gate/rtl/cfp_fp32_sqrt.sv gate/rtl/cfp_fp32_to_fixed.sv gate/rtl/cfp_ingress.sv gate/rtl/cfp_slice_ctrl.sv cfp_admission.sv --top cfp_admission
hierarchy -top cfp_admission
proc
flatten
memory -nomap
memory_map
rename cfp_admission admission_gate
design -stash gate

design -copy-from gold -as admission_gold admission_gold
design -copy-from gate -as admission_gate admission_gate
read_verilog -sv -formal miter.sv invariant.sv
design -save both

hierarchy -top invariant_check
proc
flatten
opt_clean
write_rtlil invariant.il

design -load both
hierarchy -top miter
proc
flatten
opt_clean
write_rtlil miter.il
