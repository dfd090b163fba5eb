# RUMUR MODEL CHECKING

.PHONY: model

model:
	command -v rumur >/dev/null || apt-get install -y rumur
	sh model/check.sh
