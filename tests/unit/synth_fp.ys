# run from the repository root: yosys -s tests/unit/synth_fp.ys

# ss liberty links and the abc script of the flow
! mkdir -p build/fp/lib && ln -sf $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_* build/fp/lib/ && ln -sf $FLOW_HOME/scripts/abc_speed.script build/fp/lib/
! echo 'set_driving_cell BUFx2_ASAP7_75t_R' > build/fp/lib/abc.constr && echo 'set_load 3.898' >> build/fp/lib/abc.constr

# adder
read_slang rtl/esc_pkg.sv rtl/esc_fp_lzc.sv rtl/esc_fp_align.sv rtl/esc_fadd.sv --top esc_fadd
synth -flatten -top esc_fadd
dfflibmap -liberty build/fp/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
abc -script build/fp/lib/abc_speed.script -constr build/fp/lib/abc.constr -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -liberty build/fp/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz -liberty build/fp/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz -liberty build/fp/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz -liberty build/fp/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz -liberty build/fp/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz -liberty build/fp/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz -liberty build/fp/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz -liberty build/fp/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
opt_clean -purge
tee -o build/fp/esc_fadd.stat stat
write_verilog -noattr -noexpr build/fp/esc_fadd.v

# multiplier
design -reset
read_slang rtl/esc_pkg.sv rtl/esc_fp_csa_tree.sv rtl/esc_fmul.sv --top esc_fmul
synth -flatten -top esc_fmul
dfflibmap -liberty build/fp/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
abc -script build/fp/lib/abc_speed.script -constr build/fp/lib/abc.constr -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -liberty build/fp/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz -liberty build/fp/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz -liberty build/fp/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz -liberty build/fp/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz -liberty build/fp/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz -liberty build/fp/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz -liberty build/fp/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz -liberty build/fp/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
opt_clean -purge
tee -o build/fp/esc_fmul.stat stat
write_verilog -noattr -noexpr build/fp/esc_fmul.v
