# Flat synthesis merges equal registers, which folds the stage reset synchronizers into one
# pair that serves every engine port gate from the root. Each synchronizer keeps its level.
setattr -mod -set keep_hierarchy 1 reset_synchronizer*
