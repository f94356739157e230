# Overlay blend verifier reference model
