# Cressida-PCL, shift mode
set pcl_mode shift
source [file join [file dirname [info script]] pcl_common.sdc]
