# the abstract with of_valid renamed, which the read-back must reject
s/^  PIN of_valid$/  PIN of_valid_renamed/
s/^  END of_valid$/  END of_valid_renamed/
