# the grade set-up taking its corners from the locked limits of the checkout,
# which the run in a bare folder must reject
s|^set corners {.*}$|&\nset limits_file [file join [file dirname [info script]] .. signoff cfe.limits.toml]|
