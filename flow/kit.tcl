# ============================================================================
# kit.tcl    ASAP7 view lists for each flow step
# ============================================================================

# Run by tclsh at build time: tclsh flow/kit.tcl PLATFORM_DIR OUT_FILE
# Nothing of the kit is copied; the written file only names paths in the
# platform, so every later step reads the installed views.

lassign $argv platform out_file
if {$platform eq "" || $out_file eq ""} {
    puts stderr "usage: tclsh kit.tcl PLATFORM_DIR OUT_FILE"
    exit 2
}

set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Withdrawn memory shape
# ----------------------------------------------------------------------------

# The current memory release no longer offers this shape, so it is dropped
# from every list below and must never be instanced.
set withdrawn {fakeram_256x128}

# ----------------------------------------------------------------------------
# Standard cells, LVT and SLVT
# ----------------------------------------------------------------------------

set vt_tags {L SL}
set vt_names {LVT SLVT}

set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc corner_libs {lib_dir vt_names corner} {
    set files {}
    foreach vt $vt_names {
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# ----------------------------------------------------------------------------
# Memory macros
# ----------------------------------------------------------------------------

set macro_names {}
foreach file [lsort [glob -directory $lef_dir {fake*.lef}]] {
    set name [file rootname [file tail $file]]
    if {$name in $withdrawn} {
        continue
    }
    if {![file exists $lib_dir/$name.lib]} {
        continue
    }
    lappend macro_names $name
}

set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
    lappend macro_lefs $lef_dir/$name.lef
    lappend macro_libs $lib_dir/$name.lib
}

# ----------------------------------------------------------------------------
# Views by step
# ----------------------------------------------------------------------------

set kit(platform)     $platform
set kit(tech_lef)     $lef_dir/asap7_tech_1x_201209.lef
set kit(cell_lefs)    $cell_lefs
set kit(macro_lefs)   $macro_lefs
set kit(macros)       $macro_names
set kit(withdrawn)    $withdrawn
set kit(libs_slow)    [corner_libs $lib_dir $vt_names SS]
set kit(libs_fast)    [corner_libs $lib_dir $vt_names FF]
set kit(libs_typical) [corner_libs $lib_dir $vt_names TT]
set kit(macro_libs)   $macro_libs
set kit(cell_gds)     [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set kit(site)         asap7sc7p5t
set kit(tap_cell)     TAPCELL_ASAP7_75t_L
set kit(tie_high)     {TIEHIx1_ASAP7_75t_L H}
set kit(tie_low)      {TIELOx1_ASAP7_75t_L L}
# Fillers of both flavours, since a gap between SLVT cells takes an SLVT one
set kit(fill_cells)   {}
foreach vt {L SL} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend kit(fill_cells) ${fill}_ASAP7_75t_$vt
    }
}
set kit(wire_rc)      $platform/setRC.tcl
set kit(rcx_rules)    $platform/rcx_patterns.rules
set kit(tracks)       $platform/openRoad/make_tracks.tcl
set kit(lyt)          $platform/KLayout/asap7.lyt
set kit(lyp)          $platform/KLayout/asap7.lyp

# Weak and fractional drive strengths crowd pins, scan and latch cells come
# only from the scan swap, and DFFHQx4 has no scan twin.
set kit(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

foreach key [array names kit] {
    foreach item $kit($key) {
        if {[string match /* $item] && ![file exists $item]} {
            puts stderr "kit: missing $item"
            exit 1
        }
        foreach name $withdrawn {
            if {$key ne "withdrawn" && [string match *$name* $item]} {
                puts stderr "kit: $name is still listed under $key"
                exit 1
            }
        }
    }
}

file mkdir [file dirname $out_file]
set channel [open $out_file.tmp w]
puts $channel "# Written by flow/kit.tcl from $platform"
foreach key [lsort [array names kit]] {
    puts $channel [list set kit($key) $kit($key)]
}
close $channel
file rename -force $out_file.tmp $out_file
puts "kit: [llength $macro_names] macros, [llength $kit(libs_slow)] slow libraries, $withdrawn withdrawn"
