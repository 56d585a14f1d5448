# The layout tool's hooks: a script that LAYOUT_HOOKS names is read after the settings, and may set
# the further options that the stages pass on. With none named, the stages run on the settings alone.
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
