# Cressida-PCL, func mode
set pcl_mode func
source [file join [file dirname [info script]] pcl_common.sdc]
