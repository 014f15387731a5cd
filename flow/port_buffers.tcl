# a buffer on each signal input that reaches logic directly
# Resizing and buffer removal leave a few inputs on a gate or a flop, and the scan inputs are joined only at
# stitching, so every input is looked at again here and its buffer kept through the later repairs.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match *_clk [$bterm getName]]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set buffered 1
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] || [$master isSequential]} {
      set buffered 0
    }
  }
  if {$buffered} {
    foreach iterm $loads {
      set_dont_touch [[$iterm getInst] getName]
    }
    continue
  }
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch [get_full_name $buffer]
  incr added
}
utl::info FLW 850 "Buffers added on $added input ports."
