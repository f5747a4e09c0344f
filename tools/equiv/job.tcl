set options [dict create -out "" -constants "" -threads 4 -wall_s 3600]
foreach {name value} $argv {
  if {![dict exists $options $name]} { error "job.tcl: unknown option $name" }
  dict set options $name $value
}
if {[dict get $options -out] eq ""} { error "job.tcl: -out is needed" }
set here [file dirname [info script]]
source [file join $here .. sources.tcl]

set liberty [lmap lib [concat [std_libs] [macro_libs]] { format "'%s'" [file normalize $lib] }]
set constants [dict get $options -constants]
set values [list \
  @LIBERTY@ "\[[join $liberty ", "]\]" \
  @CONSTANTS@ [expr {$constants eq "" ? "" : "constants: {$constants}\n"}] \
  @THREADS@ [dict get $options -threads] \
  @WALL@ [dict get $options -wall_s]]

set channel [open [file join $here job.yaml.in] r]
set template [read $channel]
close $channel
set job [string map $values $template]
if {[regexp {@[A-Z]+@} $job word]} { error "job.tcl: $word is not filled in" }
set channel [open [dict get $options -out] w]
puts -nonewline $channel $job
close $channel
