# Layout picture
# Draws a database as a PNG, with supply nets hidden so that cells, macros, pins and signal wires show.
# Run as: LAYOUT_ODB=... LAYOUT_PNG=... [LAYOUT_UM_PER_PIXEL=0.25] [LAYOUT_NETS=clock] QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
# LAYOUT_NETS=clock draws the clock nets' wires alone, over the cells. LAYOUT_NETS=spares draws no wires and
# highlights the spare cells, which are named spare_*. LAYOUT_NETS=eco also marks the spares listed in LAYOUT_USED
# in a colour of their own and highlights the nets listed in LAYOUT_CHANGED, one name a line in each file.
# LAYOUT_AREA ("x0 y0 x1 y1" in um) draws only that window.

foreach name {LAYOUT_ODB LAYOUT_PNG} {
    if {![info exists ::env($name)]} {
        error "layout_picture: $name is not set"
    }
}
set ::layout_png $::env(LAYOUT_PNG)
set ::layout_resolution 0.25
set ::layout_nets [expr {[info exists ::env(LAYOUT_NETS)] ? $::env(LAYOUT_NETS) : "all"}]
if {$::layout_nets ni {all clock spares eco}} {
    error "layout_picture: LAYOUT_NETS is all, clock, spares or eco, not $::layout_nets"
}

# Read the ECO's lists
proc read_names {variable} {
    if {![info exists ::env($variable)]} {
        error "layout_picture: $variable is not set"
    }
    set handle [open $::env($variable)]
    set names [lsearch -all -inline -not [split [read $handle] \n] ""]
    close $handle
    return $names
}
if {$::layout_nets eq "eco"} {
    set ::layout_used [read_names LAYOUT_USED]
    set ::layout_changed [read_names LAYOUT_CHANGED]
    puts "layout_picture: [llength $::layout_used] used spares, [llength $::layout_changed] changed nets"
}
if {[info exists ::env(LAYOUT_UM_PER_PIXEL)]} {
    set ::layout_resolution $::env(LAYOUT_UM_PER_PIXEL)
}

# Read the database
puts "layout_picture: reading $::env(LAYOUT_ODB)"
read_db $::env(LAYOUT_ODB)

# Draw it in an offscreen window
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    if {$::layout_nets eq "clock"} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Nets/Clock" visible true
    }
    if {$::layout_nets in {spares eco}} {
        gui::set_display_controls "Nets/*" visible false
        select -type Inst -name {spare_*} -highlight 0
    }
    if {$::layout_nets eq "eco"} {
        foreach name $::layout_used {
            select -type Inst -name $name -highlight 1
        }
        foreach name $::layout_changed {
            select -type Net -name $name -highlight 2
        }
    }
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[info exists ::env(LAYOUT_AREA)]} {
        save_image -area $::env(LAYOUT_AREA) -resolution $::layout_resolution $::layout_png
    } else {
        save_image -resolution $::layout_resolution $::layout_png
    }
} false

if {![file exists $::layout_png]} {
    error "layout_picture: no picture was written"
}
puts "layout_picture: wrote $::layout_png ([file size $::layout_png] bytes)"
