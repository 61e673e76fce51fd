source flow/config.tcl
read_db $build/final/$design.odb
set block [ord::get_db_block]

# BREAK CHAIN 5
# The register behind the pwm[5] pad is the last flop of chain 5. Its scan input is left open.
set net [[[$block findInst pad_pwm_5] findITerm c2p] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} { set register [$iterm getInst] }
}
[$register findITerm SCD] disconnect
puts "layout_break_chain: opened SCD of [$register getName]"
write_db $build/final/layout_broken_chain.odb
