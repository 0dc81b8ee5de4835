# pfe_sector ECO round on the frozen database
