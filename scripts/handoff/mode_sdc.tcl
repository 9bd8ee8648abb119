# Constraints of one mode, resolved on the routed level as sign-off reads them
source $::env(SETTINGS)

# Both corners are loaded, so that the register chosen for the mean clock arrival is
# the one nearest the mean at SS and at FF alike.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(LEVEL_DB)
read_spef $::env(LEVEL_SPEF)

# The SDC takes the mode from SIGNOFF_MODE, which make sets, and with the tree built its
# port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
write_sdc $::env(SDC_OUT)
puts "$::env(SIGNOFF_MODE) constraints of [[ord::get_db_block] getName] written to $::env(SDC_OUT)"
