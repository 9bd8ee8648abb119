# Layer RC of the top: the platform's values, then the values fitted to the extraction
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/estimate_rc.tcl
