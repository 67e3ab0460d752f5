# Writes a copy of revision C's database in which a register of revision B
# leaves its place in chain 1 and is put into chain 2 behind its 50th flop,
# for make revc-frozen-fault.
set check revc-frozen-plant
source scripts/check_common.tcl
read_db [input CHECK_DB]
set block [ord::get_db_block]

# The flop at a position of a chain, and the scan data pin that its output drives.
proc chain_flop {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 0} {$index < $position} {incr index} {
    lassign [lindex [next_links $net] 0] kind flop
    if {$kind ne "flop"} {
      fail "chain $chain ends before position $position"
    }
    set net [[$flop findITerm Q] getNet]
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list $flop $iterm]
    }
  }
  fail "[$flop getName] does not drive a scan input directly"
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
