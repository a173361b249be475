# Each flip-flop is replaced by its scan twin of the same size and flavour
# (DFFHQN to SDFH), under its own name so that checks still pair it with the
# RTL's register. SE joins scan_en now; SI is wired when the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK"} continue
  set master_name [$master getName]
  if {[string match ICG* $master_name] || [string match SDF* $master_name]} continue
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin SDFH${size}_ASAP7_75t_$flavour for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flip-flops replaced by scan flip-flops"
