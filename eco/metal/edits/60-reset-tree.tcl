# The reset tree of the input read side, walked from its register
set block [ord::get_db_block]

namespace eval reset_tree {}

proc reset_tree::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  error "reset tree: net [$net getName] has no driver"
}

proc reset_tree::output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { return $iterm }
  }
  error "reset tree: [$inst getName] has no connected output"
}

proc reset_tree::input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { return $iterm }
  }
  error "reset tree: [$inst getName] has no connected input"
}

proc reset_tree::loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { incr count }
  }
  return $count
}

proc reset_tree::move { iterm net } {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set old [$iterm getNet]
  if { $old eq $net } { error "reset tree: [$inst getName]/$pin is on [$net getName] already" }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  # The edit session checks and repairs the nets that its own list changed, and these join them.
  if { [namespace exists ::metal] } {
    dict set ::metal::changed [$old getName] 1
    dict set ::metal::changed [$net getName] 1
  }
  puts "METAL reset tree: [$inst getName]/$pin from [$old getName] to [$net getName]"
}

# OUTPUT REGISTER
# The read side's reset register is the flop of the synchronizer whose output leaves it.
set reset_register ""
foreach inst [$block getInsts] {
  if { ![string match {u_core.u_vin_port.u_rst_rd.*} [$inst getName]] } continue
  if { [$inst findITerm CLK] eq "NULL" } continue
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } continue
    foreach load [[$iterm getNet] getITerms] {
      if { ![string match {u_core.u_vin_port.u_rst_rd.*} [[$load getInst] getName]] } {
        set reset_register $inst
        set reset_root [$iterm getNet]
      }
    }
  }
}
if { $reset_register eq "" } { error "reset tree: no output register in u_core.u_vin_port.u_rst_rd" }

# TRUNK TO THE READ POINTER
# The trunk is the buffer chain from the register to the clear pin of the read pointer's lowest bit. It is
# walked back from that pin, and every cell on it must be a plain buffer. The database keeps the brackets of
# register names escaped.
set pointer [$block findInst {u_core.u_vin_port.u_fifo.rd_bin\[0\]$_DFFE_PN0P_}]
if { $pointer eq "NULL" } { set pointer [$block findInst {u_core.u_vin_port.u_fifo.rd_bin[0]$_DFFE_PN0P_}] }
if { $pointer eq "NULL" } { error "reset tree: no read pointer register rd_bin\[0\]" }
set clear [$pointer findITerm RESET_B]
if { $clear eq "NULL" || [$clear getNet] eq "NULL" } { error "reset tree: rd_bin\[0\] has no connected clear pin" }
set trunk {}
set net [$clear getNet]
while { $net ne $reset_root } {
  set buffer [[reset_tree::driver $net] getInst]
  if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
    error "reset tree: [$buffer getName] on the trunk is not a buffer"
  }
  set trunk [linsert $trunk 0 $buffer]
  set net [[reset_tree::input $buffer] getNet]
  if { [llength $trunk] > 40 } { error "reset tree: the trunk does not reach [$reset_root getName]" }
}

# KEPT BUFFERS
# Repair left weak buffers (drive 1 and 2) in the trunk, which detours through the wake logic before the long run
# west. The trunk keeps its buffers of drive 4 and up, each fed from the output of the one kept before it. The
# bypassed buffers stay on their own side branches.
set kept {}
foreach buffer $trunk {
  if { [regexp {_(\d+)$} [[$buffer getMaster] getName] -> drive] && $drive >= 4 } { lappend kept $buffer }
}
if { [llength $kept] < 2 } { error "reset tree: the trunk has [llength $kept] buffers of drive 4 or more" }

# BYPASS
set feed $reset_root
foreach buffer $kept {
  set iterm [reset_tree::input $buffer]
  if { [$iterm getNet] ne $feed } { reset_tree::move $iterm $feed }
  set feed [[reset_tree::output $buffer] getNet]
}

# READ POINTER CLEARS
# Every load of the trunk's last net (the read pointer's clear pins) moves to the last kept buffer, which sits
# beside the FIFO. The trunk's last buffer is then left without loads.
set pointer_net [$clear getNet]
set pointer_clears {}
foreach iterm [$pointer_net getITerms] {
  if { [$iterm isOutputSignal] } continue
  if { [[$iterm getMTerm] getName] ne "RESET_B" } {
    error "reset tree: [[$iterm getInst] getName] on [$pointer_net getName] is not a clear pin"
  }
  lappend pointer_clears $iterm
}
foreach iterm $pointer_clears { reset_tree::move $iterm $feed }

# FANOUT
# The library allows 8 loads. First synchronizer stages make room on the last kept buffer, because their clear
# paths end one flop later, and they move to the trunk net that follows.
set next_net [[reset_tree::output [lindex $trunk [expr {[lsearch -exact $trunk [lindex $kept end]] + 1}]]] getNet]
foreach iterm [$feed getITerms] {
  if { [reset_tree::loads $feed] <= 8 } break
  if { [$iterm isOutputSignal] || ![string match {*.sync_meta*} [[$iterm getInst] getName]] } continue
  reset_tree::move $iterm $next_net
}
foreach net [list $reset_root {*}[lmap buffer $kept {[reset_tree::output $buffer] getNet}] $next_net] {
  if { [reset_tree::loads $net] > 8 } { error "reset tree: [$net getName] has [reset_tree::loads $net] loads" }
}
