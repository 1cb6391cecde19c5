# Steps and reports of the router aim at the sign-off timer's reading. Views for the top are
# written without it, since its factors would go into their arcs.
if {![info exists ::env(ABSTRACT_VIEW)]} {
    set_signoff_aim
}
