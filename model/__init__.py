# dugong-np reference model
