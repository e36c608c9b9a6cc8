# Chains of rebuffer cells
# Setup repair strings rebuffer cells into chains, each driving only the next, and then
# fails on the path through them: in release run 1.2 the worst path, from
# u_tone_model.merge_clip[3] to u_tone_model.clipped_sum[12], ran through a chain of 25
# that the ECO's repair had added and one of 5, about 3 ns of the 13.19 ns arrival, and
# the route stage's second round had left 78 such cells. Every rebuffer cell whose one
# load is another rebuffer cell is removed, and setup is repaired again without new
# buffers, so that no new chain can form.
proc remove_rebuffer_chains {label args} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
  puts "$label: rebuffer chains: [llength $chained] cells removed"
  # remove_buffers with no argument would strip every buffer, the clock tree's too.
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    repair_timing -setup -repair_tns 100 -max_passes 5 -skip_buffering {*}$args
  }
  return [llength $chained]
}
