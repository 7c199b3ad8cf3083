set failures {}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# READ THE UPF
# OpenROAD implements the domain and isolation commands of IEEE 1801 but no
# supply network or power state. Those commands are listed, not read, and any
# other command is an error.
set implemented {create_power_domain create_logic_port create_power_switch map_power_switch set_isolation
  use_interface_cell set_domain_area set_domain_voltage set_level_shifter set_level_shifter_cell}
set supply_only {upf_version create_supply_port create_supply_net connect_supply_net create_supply_set
  associate_supply_set set_domain_supply_net add_port_state create_pst add_pst_state add_power_state load_upf}

set stream [open $::env(UPF)]
set text [read $stream]
close $stream
set command ""
set read_count 0
set isolation_elements [dict create]
set skipped {}
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} continue
  set command [string trim $command]
  if {$command eq "" || [string index $command 0] eq "#"} {
    set command ""
    continue
  }
  set name [lindex $command 0]

  # OpenROAD's set_isolation has no -elements, so the list is kept here for
  # the clamp check and the rest of the command is read. Continued lines are
  # joined first, since a list would keep each break as a word.
  set words [regsub -all {\\\n\s*} $command " "]
  set position [lsearch -exact $words -elements]
  if {$name eq "set_isolation" && $position > 0} {
    dict set isolation_elements [lindex $words 1] [lindex $words $position+1]
    set command [lreplace $words $position $position+1]
  }
  if {$name in $implemented} {
    if {[catch {uplevel #0 $command} message]} {
      lappend failures "OpenROAD refused '[lindex [split $command \n] 0]': $message"
    }
    incr read_count
  } elseif {$name in $supply_only} {
    dict incr skipped $name
  } else {
    lappend failures "unknown command $name"
  }
  set command ""
}
puts "upf: $::env(UPF), $read_count commands read by OpenROAD"
puts "upf: not implemented in OpenROAD, so not read: [join [lmap {name count} $skipped {expr {"$name $count"}}] {, }]"
if {$read_count == 0} {
  lappend failures "no command of the file was read"
}

# DOMAINS
set expected [split $::env(DOMAINS) ";"]
set domains [dict create]
foreach domain [$block getPowerDomains] {
  dict set domains [$domain getName] [$domain getElements]
}
puts "upf: domains [dict keys $domains]"
foreach entry $expected {
  lassign [split $entry =] name elements
  if {![dict exists $domains $name]} {
    lappend failures "no power domain $name"
    continue
  }
  if {[lsort [dict get $domains $name]] ne [lsort [split $elements ,]]} {
    lappend failures "domain $name holds {[dict get $domains $name]}, expected {[split $elements ,]}"
  }
  foreach element [split $elements ,] {
    if {$element ne "." && [$block findInst $element] eq "NULL"} {
      lappend failures "domain $name names $element, which is not an instance of the database"
    }
  }
}

# ISOLATION STRATEGIES
# A hierarchical name of the UPF is found in the flat database with dots, and
# the bit of a bus that synthesis split with its brackets escaped.
set strategies [dict create]
foreach isolation [$block getIsolations] {
  set name [$isolation getName]
  set signal [$isolation getIsolationSignal]
  set sense [$isolation getIsolationSense]
  set flat [string map {/ .} $signal]
  set net [$block findNet $flat]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $flat]]
  }
  if {$net eq "NULL"} {
    lappend failures "isolation signal $signal of $name is no net of the database"
  }
  if {$sense ni {low high}} {
    lappend failures "isolation sense '$sense' of $name is neither low nor high"
  }
  if {[$isolation getClampValue] ne "0"} {
    lappend failures "$name clamps to '[$isolation getClampValue]', but an AND2 clamps to 0"
  }
  set elements [expr {[dict exists $isolation_elements $name] ? [dict get $isolation_elements $name] : {}}]
  dict set strategies $name [dict create domain [[$isolation getPowerDomain] getName] signal $signal net $net \
    sense $sense elements $elements cells [lmap master [$isolation getIsolationCells] {$master getName}] \
    clamps 0 inversions {} misses 0 example ""]
}
if {[dict size $strategies] && ![info exists ::env(CLAMPS)]} {
  lappend failures "isolation strategies [dict keys $strategies] are not checked, since no clamps are given"
}

# Follows an enable net back through buffers and inverters until it is the
# target net, and returns the inverters passed, or the net where it stopped.
proc trace_enable {net target} {
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq $target} {
      return [list 1 $inversions]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list 0 "[$net getName], which no cell drives"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs [lmap term [$inst getITerms] {
      expr {[$term getSigType] in {POWER GROUND} || [[$term getMTerm] getIoType] ne "INPUT" ? [continue] : $term}
    }]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return [list 0 "[$net getName], driven by [$inst getName] ($master)"]
    }
    if {[llength $inputs] != 1 || [set net [[lindex $inputs 0] getNet]] eq "NULL"} {
      return [list 0 "an unconnected input of [$inst getName]"]
    }
  }
  return [list 0 "a chain of more than 64 buffers"]
}

# ISOLATION BY THE CLAMPS
# Every output of a switched pipe must drive only the A input of one AND2 of
# its clamp, on VDD, whose B input is driven from outside the switched pipes.
# Exactly one strategy lists the output, and the B input is its isolation
# signal through buffers and inverters, with the sense that holds the AND2 at
# 0: even inverters for sense low, odd for high.
if {[info exists ::env(CLAMPS)]} {
  set switched [lmap pair [split $::env(CLAMPS) ";"] {lindex [split $pair =] 0}]
  foreach pair [split $::env(CLAMPS) ";"] {
    lassign [split $pair =] pipe_name clamp_name
    set pipe [$block findInst $pipe_name]
    if {$pipe eq "NULL"} {
      lappend failures "no instance $pipe_name"
      continue
    }
    set outputs 0
    set enables {}
    set unused {}
    set uncovered [dict create]
    foreach term [$pipe getITerms] {
      if {[$term getSigType] in {POWER GROUND} || [[$term getMTerm] getIoType] ne "OUTPUT"} continue
      incr outputs
      set net [$term getNet]
      set pin "$pipe_name/[[$term getMTerm] getName]"
      if {$net eq "NULL"} {
        lappend failures "$pin is unconnected"
        continue
      }
      set loads [lmap load [$net getITerms] {expr {$load eq $term ? [continue] : $load}}]
      if {![llength [$net getBTerms]] && ![llength $loads]} {
        lappend unused $pin
        continue
      }
      if {[llength [$net getBTerms]] || [llength $loads] != 1} {
        lappend failures "$pin drives [llength $loads] cells and [llength [$net getBTerms]] ports, not one clamp"
        continue
      }
      set load [lindex $loads 0]
      set gate [$load getInst]
      if {![string match "${clamp_name}.*" [$gate getName]] || ![string match AND2* [[$gate getMaster] getName]]
          || [[$load getMTerm] getName] ne "A"} {
        lappend failures "$pin drives [$gate getName]/[[$load getMTerm] getName], not the A input of a $clamp_name AND2"
        continue
      }
      set supply [[$gate findITerm VDD] getNet]
      if {$supply eq "NULL" || [$supply getName] ne "VDD"} {
        lappend failures "clamp [$gate getName] is not on VDD"
      }
      set enable [[$gate findITerm B] getNet]
      set driver [expr {$enable eq "NULL" ? "NULL" : [$enable getFirstOutput]}]
      if {$driver eq "NULL"} {
        lappend failures "clamp [$gate getName] has no driven enable"
        continue
      }
      if {[[$driver getInst] getName] in $switched} {
        lappend failures "clamp [$gate getName] takes its enable from [[$driver getInst] getName]"
        continue
      }
      dict set enables [$enable getName] 1

      set domain [lindex [dict keys [dict filter $domains script {name elements} {expr {$pipe_name in $elements}}]] 0]
      set covering [dict keys [dict filter $strategies script {name strategy} {
        expr {[dict get $strategy domain] eq $domain && ([dict get $strategy elements] eq ""
              || $pin in [dict get $strategy elements] || $pipe_name in [dict get $strategy elements])}
      }]]
      if {[llength $covering] != 1} {
        dict incr uncovered [llength $covering]
        continue
      }
      set name [lindex $covering 0]
      set strategy [dict get $strategies $name]
      if {[[$gate getMaster] getName] ni [dict get $strategy cells]} {
        lappend failures "clamp [$gate getName] is a [[$gate getMaster] getName], which $name does not name"
      }
      set trace [expr {[dict get $strategy net] eq "NULL" ? {0 "nothing, since the signal is no net"} : [trace_enable $enable [dict get $strategy net]]}]
      lassign $trace reached detail
      if {$reached && $detail % 2 == ([dict get $strategy sense] eq "high")} {
        dict set strategies $name clamps [expr {[dict get $strategy clamps] + 1}]
        dict set strategies $name inversions $detail 1
        continue
      }
      if {$reached} {
        set detail "[dict get $strategy signal] through $detail inverters, the wrong sense"
      }
      dict set strategies $name misses [expr {[dict get $strategy misses] + 1}]
      if {[dict get $strategy example] eq ""} {
        dict set strategies $name example "[$gate getName]/B traces to $detail"
      }
    }
    if {$outputs == 0} {
      lappend failures "$pipe_name has no outputs"
    }
    puts "clamps: $outputs outputs of $pipe_name, each through one AND2 of $clamp_name on VDD,\
      enabled from [dict size $enables] nets, [llength $unused] unread ([join $unused {, }])"
    dict for {count pins} $uncovered {
      lappend failures "$pins outputs of $pipe_name are listed by $count isolation strategies, not one"
    }
  }

  dict for {name strategy} $strategies {
    dict with strategy {
      set passed [join [lsort -integer [dict keys $inversions]] { or }]
      puts "isolation: $name on $signal, sense $sense: $clamps clamps reach it[expr {$clamps ? " through $passed inverters" : ""}],\
        $misses do not"
      if {$misses} {
        lappend failures "$misses clamps of $name do not take $signal (such as $example)"
      }
      if {$clamps == 0} {
        lappend failures "isolation signal $signal of $name reaches none of the clamps that $name lists"
      }
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "upf check [file tail $::env(UPF)]: [expr {[llength $failures] ? "FAIL" : "PASS"}] ([llength $failures] failures)"
if {[llength $failures]} {
  exit 1
}
