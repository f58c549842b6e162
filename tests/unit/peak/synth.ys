# Trial synthesis of the peak tracker at the slow corner
read_liberty -lib build/peak/slow.lib
read_slang rtl/rcor_peak.sv --top rcor_peak
hierarchy -check -top rcor_peak

# Map adders as parallel prefix, then cells with buffering against sg13g2_buf_4 drivers
synth -top rcor_peak -flatten -extra-map +/choices/kogge-stone.v
dfflibmap -liberty build/peak/slow.lib
abc -D 7000 -liberty build/peak/slow.lib -constr build/peak/abc.constr
opt_clean
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o build/peak/rcor_peak_cells.txt stat -liberty build/peak/slow.lib
check -assert
write_verilog -noattr -noexpr build/peak/rcor_peak_synth.v
