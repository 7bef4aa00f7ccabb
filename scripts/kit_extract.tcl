set odb $::env(ODB)
set rules $::env(RULES)
set prefix $::env(PREFIX)
set_thread_count $::env(THREADS)

foreach file [list $odb $rules] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
file mkdir [file dirname $prefix]

# EXTRACTION
read_db $odb
extract_parasitics -ext_model_file $rules
write_spef $prefix.spef

# CORNERS
# Each corner's copy differs only in its capacitance unit, as in the flow's extraction.
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set handle [open $prefix.spef]
set nominal [read $handle]
close $handle
if {![regexp {\*C_UNIT 1 PF} $nominal]} {
  error "$prefix.spef gives no capacitance unit of 1 PF"
}
foreach corner {slow typ fast} {
  set handle [open ${prefix}_$corner.spef w]
  puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $capacitance_scale($corner) PF"]
  close $handle
}
puts "KIT EXTRACT PASS: $prefix.spef and its slow, typ and fast copies from $rules"
