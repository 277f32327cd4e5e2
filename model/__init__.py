# Crypto tile reference model
