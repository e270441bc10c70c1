# Kamacite-IBUF reference model
