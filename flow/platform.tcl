# ASAP7 views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir build/platform/lib
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# Map a Vt flavour to its cell suffix
proc vt_tag {flavor} {
    return [string map {VT ""} $flavor]
}

# List standard-cell views
proc cell_lefs {flavors} {
    set files {}
    foreach flavor $flavors {
        lappend files $::platform_dir/lef/asap7sc7p5t_28_[vt_tag $flavor]_1x_220121a.lef
    }
    return $files
}

proc cell_liberty {flavors corner} {
    set files {}
    foreach flavor $flavors {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend files $::liberty_dir/asap7sc7p5t_${group}_${flavor}_${corner}.lib
        }
    }
    return $files
}

# List macro views
# The fakeram and fakeregfile Liberty is one typical file, so it stands for every corner.
proc macro_lef {macro} {
    switch -glob $macro {
        fake* { return $::platform_dir/lef/$macro.lef }
        fxm_partition { return build/fxm_partition/views/fxm_partition.lef }
        default { return views/$macro.lef }
    }
}

proc macro_liberty {macro corner} {
    switch -glob $macro {
        fake* { return $::platform_dir/lib/NLDM/$macro.lib }
        fxm_partition { return build/fxm_partition/views/fxm_partition_[string tolower $corner].lib }
        default {
            set found [glob -nocomplain views/${macro}_[string tolower $corner]*.lib views/${macro}_$corner*.lib]
            if {[llength $found] != 1} {
                error "no single $corner Liberty view of $macro under views/: $found"
            }
            return [lindex $found 0]
        }
    }
}
