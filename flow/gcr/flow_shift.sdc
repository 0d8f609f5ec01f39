# gcr shift constraints as the flow's hold repair reads them
source constraints/gcr_shift.sdc
