# ----------------------------------------------------------------------------
# layout_hooks.tcl    laypnr options for the layout stages
# ----------------------------------------------------------------------------

# Extra options of laypnr's own for each step, from the level's settings
proc tool_options {step} {
  switch $step {
    cts {
      return [list -max_skew $::cts_max_skew]
    }
    global_place {
      # Seed of a placement draw
      if {[info exists ::env(FLOW_PLACE_SEED)] && $::env(FLOW_PLACE_SEED) ne ""} {
        return [list -random_seed $::env(FLOW_PLACE_SEED)]
      }
      return {}
    }
    place_setup {
      # Only the cells of failing paths, each change timed; without it the
      # repair before routing sizes every cell of the design together
      if {[info exists ::place_setup_local] && $::place_setup_local} {
        return {-few_cells}
      }
      return {}
    }
    default {
      return {}
    }
  }
}

# Extra commands of laypnr's own at named points of a stage
proc tool_step {step} {
  switch $step {
    wire_model {
      # Estimates from the platform's wire values alone read 40% less wire
      # capacitance than extraction; with the rules they foretell it
      set_extraction_rules_file $::platform_dir/rcx_patterns.rules
    }
    timer {
      # Inputs of a gate that carry one signal are timed one by one, as
      # sign-off's timer does. Taken as switching together they added 0.049
      # ns to an a22oi_1 on the lane that sign-off does not count.
      set_joint_inputs 0
    }
    broadcast_layers {
      broadcast_routing $::broadcast $::broadcast_layers
    }
    crosstalk_cures {
      if {[info exists ::crosstalk_cures] && !$::crosstalk_cures} {
        cure_nets_alone $::cured_nets
      }
    }
  }
}

# Broadcast nets keep to the upper layers, and nets behind their repeaters
# take the same range
proc broadcast_routing {nets layers} {
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  set_net_routing -layers $layers [get_nets $names]
}

# The repair's crosstalk cures on the given nets alone, every other net held
# meanwhile. The setting that ends them is kept in the database, so no later
# repair of the level cures any net.
proc cure_nets_alone {nets} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && $net ni $nets} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  estimate_parasitics -placement
  repair_design
  foreach net $held {
    $net setDoNotTouch 0
  }
  set_signoff_parts -noise_cures 0
  puts "crosstalk cures on [llength $nets] nets alone"
}
