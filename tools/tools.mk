# Tool commands, kept here so that the rest of the build names no tool
