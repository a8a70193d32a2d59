################################################################################
# eco.tcl : engineering changes of the partition
################################################################################

# No change is pending. The hash seed change will be applied here as a script
# on the signed-off database, beside the mask and hash logic.
