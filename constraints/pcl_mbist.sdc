# Cressida-PCL, mbist mode
set pcl_mode mbist
source [file join [file dirname [info script]] pcl_common.sdc]
