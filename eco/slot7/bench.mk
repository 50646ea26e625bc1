# placeholder until the bench targets land
