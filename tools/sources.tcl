# RTL SOURCES

# The file list of design.json, read without a JSON package: the array under the top-level key "files".
proc design_files {json_path} {
  set channel [open $json_path r]
  set text [read $channel]
  close $channel
  set depth 0
  set length [string length $text]
  for {set index 0} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\""} {
      set end $index
      while {1} {
        set end [string first "\"" $text [expr {$end + 1}]]
        if {$end < 0} { error "$json_path: unterminated string" }
        set backslashes 0
        while {[string index $text [expr {$end - $backslashes - 1}]] eq "\\"} { incr backslashes }
        if {$backslashes % 2 == 0} break
      }
      set word [string range $text [expr {$index + 1}] [expr {$end - 1}]]
      set index $end
      if {$depth == 1 && $word eq "files"} {
        set rest [string range $text [expr {$end + 1}] end]
        if {![regexp {^\s*:\s*\[([^\]]*)\]} $rest -> body]} { error "$json_path: \"files\" is not a list" }
        return [regexp -all -inline {[^",\s]+} $body]
      }
    } elseif {$char in {"\{" "["}} {
      incr depth
    } elseif {$char in {"\}" "]"}} {
      incr depth -1
    }
  }
  error "$json_path: no top-level \"files\""
}

# The revision's design JSON when the project has one, else the package and every unit under rtl/.
proc rtl_files {root {revision yapok_fe}} {
  foreach json [list [file join $root designs $revision.json] [file join $root design.json]] {
    if {[file exists $json]} {
      return [lmap path [design_files $json] { file join $root $path }]
    }
  }
  set package [file join $root rtl yapok_fe_pkg.sv]
  set units [lsort [glob -directory [file join $root rtl] *.sv]]
  return [concat [list $package] [lsearch -all -inline -exact -not $units $package]]
}

# LIBERTY

# Slow corner, all three flavours. Standard cells come first, since the first library sets the units (ps, fF).
proc std_libs {} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach tag {LVT RVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
  }
  return $libs
}

proc macro_libs {} {
  return [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib]
}
