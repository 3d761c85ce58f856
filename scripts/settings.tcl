# settings PREFIX NAME...: sets each NAME in the caller from the environment variable PREFIX_NAME, in
# upper case; a name given as {NAME KEY} reads PREFIX_KEY instead. A variable that is not set stops
# the script.
proc settings {prefix args} {
    foreach entry $args {
        lassign $entry name key
        if {$key eq ""} {
            set key [string toupper $name]
        }
        set variable ${prefix}_$key
        if {![info exists ::env($variable)]} {
            puts "FAIL setup: $variable is not set"
            exit 1
        }
        upvar 1 $name value
        set value $::env($variable)
    }
}
