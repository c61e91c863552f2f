# Cell choices shared by the ECOs on routed databases.

# A stronger cell of the same function and flavor: the weakest with twice
# the drive or more, where there is one, else the strongest there is. The
# flow's own exclusions hold, except the scan flops' stronger twins, which
# the flow leaves out only because synthesis must not map plain flops to them.
proc stronger_master {master} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> base drive fast flavor]} {
    return ""
  }
  # the weakest with twice the drive or more, else the strongest there is
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${base}x(\\d+)(f?)_ASAP7_75t_${flavor}\$" $name -> other_drive]} {
        continue
      }
      if {$other_drive <= $drive} {
        continue
      }
      set doubled [expr {$other_drive >= 2 * $drive}]
      set best_doubled [expr {$best_drive >= 2 * $drive}]
      if {$best ne "" && !($doubled && (!$best_doubled || $other_drive < $best_drive))
          && !(!$doubled && !$best_doubled && $other_drive > $best_drive)} {
        continue
      }
      # the flow's own exclusions hold, except the scan flops' stronger twins
      set excluded 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name] && !([string match SDF* $base] && $pattern eq "SDF*")} {
          set excluded 1
        }
      }
      if {!$excluded} {
        set best $name
        set best_drive $other_drive
      }
    }
  }
  return $best
}
