set level $::env(VIEW_LEVEL)
set out $::env(VIEW_OUT)
set_thread_count $::env(FLOW_THREADS)

# the routed DEF through the extraction that the sign-off uses, so that the views time as the sign-off does
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# the technology LEF gives a resistance for Cont alone, so every cut layer gets the sign-off's resistance per cut
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/${level}_typ.spef.new
file rename -force $out/${level}_typ.spef.new $out/${level}_typ.spef

# one extraction, its capacitance scaled to the corners by the rules' 12 %
foreach {corner factor} {slow 1.12 fast 0.88} {
  puts [exec python3 scripts/scale_spef.py $out/${level}_typ.spef $out/${level}_$corner.spef $factor]
}
