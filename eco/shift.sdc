# Scan shift mode of the ECO revision, which gives every port the same budget as the base
source constraints/shift.sdc
