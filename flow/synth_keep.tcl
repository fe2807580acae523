# Wrapper hierarchy kept through synthesis

# Keep the synchronizer, clock gate and clock multiplexer wrappers whole,
# so that ABC neither merges synchronizer stages nor folds the clock
# multiplexer into neighbouring logic, and the scan stitch can find each
# synchronizer as one instance.
setattr -mod -set keep_hierarchy 1 sync_2ff* reset_sync* clock_gate* clock_mux*
