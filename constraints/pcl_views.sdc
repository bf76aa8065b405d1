# Cressida-PCL, func mode for the block's timing views
set pcl_mode func
set pcl_input_drivers 0
source [file join [file dirname [info script]] pcl_common.sdc]
unset pcl_input_drivers
