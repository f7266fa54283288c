# VIEW CONSTRAINTS
# A timing view is written from the functional constraints without their
# set_driving_cell lines, because the driver of the clock port would be
# counted into every arc of the model and the integrating design brings its
# own drivers. The copy is kept beside the view.
proc read_view_constraints {sdc view_sdc} {
    set channel [open $sdc]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lmap line $lines {
        expr {[string match "set_driving_cell *" [string trim $line]] ? [continue] : $line}
    }]
    set channel [open $view_sdc w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    read_constraints $view_sdc
}
