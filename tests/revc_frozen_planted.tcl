# Writes a copy of revision C's database in which a register of revision B
# leaves its place in chain 1 (from the 30th flop on) and is put into chain 2
# (behind a flop from the 50th on), for make revc-frozen-fault.
set check revc-frozen-plant
source scripts/check_common.tcl
read_db [input CHECK_DB]
set block [ord::get_db_block]

# The first flop at or after a position of a chain whose output drives the
# next scan data pin directly, with no hold buffer in the link, and that pin.
proc chain_flop {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 0} {$index < $position + 100} {incr index} {
    lassign [lindex [next_links $net] 0] kind flop
    if {$kind ne "flop"} {
      fail "chain $chain ends before position $position"
    }
    set net [[$flop findITerm Q] getNet]
    if {$index + 1 < $position} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $flop $iterm]
      }
    }
  }
  fail "no flop of chain $chain from position $position on drives a scan input directly"
}

# TAKEN OUT OF CHAIN 1
lassign [chain_flop 1 30] moved next_in_chain
set scan_input [$moved findITerm SCD]
set before [$scan_input getNet]
$next_in_chain disconnect
$next_in_chain connect $before

# PUT INTO CHAIN 2
lassign [chain_flop 2 50] host next_in_chain
set after [$next_in_chain getNet]
$scan_input disconnect
$scan_input connect $after
$next_in_chain disconnect
$next_in_chain connect [[$moved findITerm Q] getNet]
puts "INFO $check: [$moved getName] moved from chain 1 to chain 2 behind [$host getName]"
write_db [input PLANTED_DB]
