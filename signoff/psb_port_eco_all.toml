# Mutants drawn over every module of the partition, as in release 1.1
